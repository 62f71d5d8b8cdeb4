source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/5_fix.odb

# Timing repair leaves SLVT cells on paths that no longer need them, and in a
# routed tile most of them have over 100 ps of setup slack. Those go to their
# LVT twins, whose layouts differ only in the threshold implant, so the wires
# stay as routed. This session only chooses them: the extraction here drops
# the router's patches, so the finishing stage makes the swaps on the routed
# database.
extract_to $build/5_vt.spef
read_sdc $sdc_file
free_test_inputs

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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

# The lowest threshold that keeps hold and the electrical limits and leaves
# setup met wins. A path through several moved cells loses a few picoseconds
# at each; the threshold swaps for setup below win them back with far fewer
# SLVT cells than a higher threshold keeps (run release-1.7-dev3: 2,956 cells
# moved at 150 ps, against 4,652 at 100 ps).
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
  if {$setup >= min($setup_before - 1.0, 0.0) && $hold >= $hold_before - 0.5 && $electrical <= $electrical_before} {
    set kept $moved
    break
  }
  foreach candidate $moved {
    lassign $candidate inst name twin
    replace_cell $inst [lindex [get_lib_cells $name] 0]
  }
}

puts [format "5_vt: %d of %d SLVT cells to LVT, SLVT share %.3f" [llength $kept] [llength $candidates] \
  [expr {double([llength $candidates] - [llength $kept]) / $cells}]]

# Setup after the route, by threshold swaps alone. From the same global-route
# estimate (9.2 and 9.5 ps) the detailed route gave 20.4 ps in run
# release-1.6.1 and 11.2 ps in run release-1.7-dev, and a swap keeps the
# wires, so the last setup repair is made here rather than before the route.
# The global router is started only because a swap reports its nets to it.
# Swaps that would cost hold are undone.
set setup_margin_final 30
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
if {$setup < $setup_margin_final} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set before_swaps [lmap inst [get_cells *] {list $inst [get_property $inst ref_name]}]
  set_routing_rc
  set_dont_use $dont_use
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin_final -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -repair_tns 100 -verbose
  set setup_after [sta::worst_slack -corner slow -max]
  set hold_after [sta::worst_slack -corner fast -min]
  puts [format "5_vt: threshold swaps for setup, WNS %.1f -> %.1f ps, hold %.1f -> %.1f ps" $setup $setup_after $hold $hold_after]
  if {$hold_after < $hold - 0.5} {
    foreach entry $before_swaps {
      lassign $entry inst master
      if {[get_property $inst ref_name] ne $master} {
        replace_cell $inst [lindex [get_lib_cells $master] 0]
      }
    }
    puts "5_vt: threshold swaps for setup undone, since they cost hold"
  }
}

# every cell whose master changed in this session, for the finishing stage
set channel [open $build/5_vt.swaps w]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $channel [list [$inst getName] $master]
    incr swapped
  }
}
close $channel
puts [format "5_vt: %d threshold swaps for the finishing stage, setup %.1f ps, hold %.1f ps" $swapped \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
