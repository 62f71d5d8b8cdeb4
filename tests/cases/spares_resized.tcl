# A repair that ignores dont_touch sizes one spare NAND2 up a drive.
set groups [lindex [find_spares $block] 0]
if {[dict size $groups] == 0} {
  error "no spare to resize"
}
set group [lindex [lsort -integer [dict keys $groups]] 0]
set inst [$block findInst spare_${group}_nand2_0]
set master [[$inst getMaster] getName]
regsub {^NAND2x1} $master NAND2x2 larger
$inst setDoNotTouch 0
if {![$inst swapMaster [[$block getDataBase] findMaster $larger]]} {
  error "spare_${group}_nand2_0 does not take $larger"
}
$inst setDoNotTouch 1
puts "resized: spare_${group}_nand2_0 from $master to $larger"
