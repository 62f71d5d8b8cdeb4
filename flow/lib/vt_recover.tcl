source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/5_route.odb

# Timing repair leaves SLVT cells on paths that no longer need them, and in a
# routed tile most of them have over 100 ps of setup slack. Those go to their
# LVT twins, whose layouts differ only in the threshold implant, so the wires
# stay as routed. This session only chooses them: the extraction here drops
# the router's patches, so the finishing stage makes the swaps on the routed
# database.
extract_to $build/5_vt.spef
read_sdc $sdc_file
free_test_inputs

set setup_before [sta::worst_slack -corner slow -max]
set hold_before [sta::worst_slack -corner fast -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set candidates {}
set cells 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [string match spare_* [get_full_name $inst]]} continue
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  lappend candidates [list $inst $name $twin $slack]
}

# The lowest threshold that keeps setup, hold and the electrical limits wins.
# A path through several moved cells loses a few picoseconds at each, so
# higher thresholds are tried when one costs slack.
set kept {}
foreach threshold {100 150 200 300} {
  set moved [lmap candidate $candidates {expr {[lindex $candidate 3] > $threshold ? $candidate : [continue]}}]
  foreach candidate $moved {
    lassign $candidate inst name twin
    replace_cell $inst [lindex [get_lib_cells $twin] 0]
  }
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "5_vt: above %d ps, %d SLVT cells to LVT: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f), %d slew and capacitance misses (was %d)" \
    $threshold [llength $moved] $setup $setup_before $hold $hold_before $electrical $electrical_before]
  if {$setup >= $setup_before - 1.0 && $hold >= $hold_before - 0.5 && $electrical <= $electrical_before} {
    set kept $moved
    break
  }
  foreach candidate $moved {
    lassign $candidate inst name twin
    replace_cell $inst [lindex [get_lib_cells $name] 0]
  }
}

set channel [open $build/5_vt.swaps w]
foreach candidate $kept {
  lassign $candidate inst name twin
  puts $channel [list [[sta::sta_to_db_inst $inst] getName] $twin]
}
close $channel
puts [format "5_vt: %d of %d SLVT cells to LVT, SLVT share %.3f" [llength $kept] [llength $candidates] \
  [expr {double([llength $candidates] - [llength $kept]) / $cells}]]
