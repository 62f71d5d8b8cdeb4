# A later stage that ignores dont_touch: one spare moved a site, one left
# unfixed and fed from another's output, one flop clocked from a tie, and
# that tie's net left unprotected.
set groups [lindex [find_spares $block] 0]
if {[dict size $groups] == 0} {
  error "no spare group to disturb"
}
set group [lindex [lsort -integer [dict keys $groups]] 0]
set touched [concat [lmap suffix {inv_0 inv_1 nor2_0 flop_0} {$block findInst spare_${group}_$suffix}] \
  [lmap suffix {low_0 low_1} {$block findNet spare_${group}_$suffix}]]
foreach object $touched {
  $object setDoNotTouch 0
}

set moved [$block findInst spare_${group}_inv_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
$moved setPlacementStatus FIRM
[$block findInst spare_${group}_inv_1] setPlacementStatus PLACED

set used [odb::dbNet_create $block spare_${group}_nor2_0_used]
[[$block findInst spare_${group}_nor2_0] findITerm Y] connect $used
[[$block findInst spare_${group}_inv_1] findITerm A] disconnect
[[$block findInst spare_${group}_inv_1] findITerm A] connect $used

[[$block findInst spare_${group}_flop_0] findITerm CLK] disconnect
[[$block findInst spare_${group}_flop_0] findITerm CLK] connect [$block findNet spare_${group}_low_0]

foreach object [lrange $touched 0 end-2] {
  $object setDoNotTouch 1
}
[$block findNet spare_${group}_low_1] setDoNotTouch 1
puts "disturbed: group $group, inv_0 moved, inv_1 unfixed and fed from nor2_0, flop_0 clocked from the net of tie_0, which lost its dont_touch"
