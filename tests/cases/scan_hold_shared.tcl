# The first hold buffer that drives a scan input alone takes that flop's
# data input as well, as a hold repair ahead of a shared net leaves it.
set shared_case ""
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} continue
  set flop [[lindex $loads 0] getInst]
  set data [$flop findITerm D]
  $data disconnect
  $data connect $output
  set shared_case [$inst getName]
  break
}
if {$shared_case eq ""} {
  error "no hold buffer drives a scan input alone"
}
puts "scan_hold_shared: $shared_case also drives [$flop getName]/D"
