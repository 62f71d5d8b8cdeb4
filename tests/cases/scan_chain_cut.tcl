# An open in chain 2: the scan input of its 400th flop is disconnected, so
# that chain carries nothing past it while the other three still shift.
set block [ord::get_db_block]

# the next scan input on a net, through any buffers that repair put there
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set scan_input [next_scan_input [[$block findBTerm {scan_in[2]}] getNet]]
for {set position 1} {$position < 400} {incr position} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}
puts "cut: scan input of [[$scan_input getInst] getName] disconnected"
$scan_input disconnect
