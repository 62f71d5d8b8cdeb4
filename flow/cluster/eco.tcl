source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 5_route.odb
set block [ord::get_db_block]

# parasitics of the routed wires, then the SDC again so that the port delays
# count from the extracted mean arrival
extract_to $build/5_eco_routed.spef
read_sdc $sdc_file
free_test_inputs
report_timing_summary 5_eco_routed
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# What is left to repair on the routed wires. The top sets no fanout limit,
# and counting fanout misses without one stops OpenSTA.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "5_eco: routed WNS %.1f ps, hold %.1f ps, %d slew and capacitance misses" $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "5_eco: nothing to repair, the routed database is kept"
  save_stage 5_eco
  exit
}

# First round on the extracted wires of the nets that exist. Every wire is
# routed again below, clock nets too, which took 6 to 7 ps from the paths
# repaired to 30 ps, so setup is repaired to 36 ps and hold to 16 ps, which
# also leaves room for the paths from the tiles, whose timing models carry no
# OCV.
# Hold buffers keep the setup margin: one on an enable register's output,
# ahead of its fan-out, took 22 ps from the worst setup path.
# A net that this round splits keeps its extracted parasitics, so the loads
# left on it read more hold than they have: the scan input of image
# read_select[18] reads 42 ps here and 8.3 ps once rerouted. Placement
# estimates under the extracted parasitics mend that, but read the long nets
# that the repairs touch as faster than routed, and cost 18 ps of setup, so
# hold is judged again on a new extraction after the route below.
# These margins replace the global ones of the clock step, so the scan
# inputs' hold repair also works to 16 ps here.
set setup_margin 36
set hold_margin 16
global_route -start_incremental

# The control registers of each column come out 55 to 65 ps ahead of the
# mean on the routed clock, against about 0 on the tree's estimates, since
# the long tile branches gain more on their wires. A branch more than 40 ps
# early is brought to just inside that. Its root first tries every drive and
# Vt, then a delay buffer goes ahead of it and tries them too, the root tries
# again, and the buffer stays only if the branch gains by it, up to three
# buffers. Of the choices inside the window, the one that leaves the
# branch's own paths the most setup slack wins, paths into its registers as
# well as out of them: delay beyond the window comes off the channel enables'
# paths into the tiles, a weak root's slow edge lengthens the registers'
# clock-to-output, and an early branch takes from the paths that the
# sequencer's tile resets capture. One LVT buffer alone (26 ps) cost
# column 0 about 15 ps, and the weakest root that reached the window cost it
# 5 ps of clock-to-output. The mean is taken once, since the control
# registers are a few dozen of 33,000.
set control_target -39.0
set control_drives [concat {*}[lmap vt {SLVT LVT RVT} {
  lmap size {2 3 4 5 6f 8 10 12} {string cat BUFx$size _ASAP7_75t_ [vt_tag $vt]}
}]]
lassign [::clock_arrival::measure $clock_port] clock pins means
set control_mean [dict get $means slow]
set control_pins [dict create]
set control_data [dict create]
dict for {pin corners} $pins {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  if {$net ne "NULL" && [string match clock_controls_* [$net getName]]} {
    dict lappend control_pins [$net getName] $pin
    set iterator [[$pin instance] pin_iterator]
    while {[$iterator has_next]} {
      set data [$iterator next]
      if {[string match */D [get_full_name $data]]} {
        dict lappend control_data [$net getName] $data
      }
    }
    $iterator finish
  }
}

proc control_offset {name} {
  global clock control_mean control_pins
  # the arrivals are brought up to date only by a timing query
  sta::worst_slack_cmd max
  set arrivals [lmap pin [dict get $control_pins $name] {
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow
  }]
  expr {([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $control_mean) * 1e12}
}

# inside the window, the worst setup slack into and out of the branch's
# registers; short of it, the distance to go
proc control_cost {name} {
  global control_target control_pins control_data
  set offset [control_offset $name]
  if {$offset < $control_target} {
    return [expr {1000.0 + $control_target - $offset}]
  }
  set path [lindex [find_timing_paths -from [dict get $control_pins $name] -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  foreach pin [dict get $control_data $name] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  expr {-$slack}
}

foreach name [lsort [dict keys $control_pins]] {
  set offset [control_offset $name]
  if {$offset >= -40} {
    puts [format "5_eco: %s %.1f ps from the mean, left as built" $name $offset]
    continue
  }
  set root [[[$block findNet $name] getFirstOutput] getInst]
  set cost [choose_drive $root $control_drives [list control_cost $name]]
  set added {}
  while {[llength $added] < 3} {
    set kept [[$root getMaster] getName]
    set buffer [add_clock_delay $root 1 clock_eco_delay]
    choose_drive $buffer $control_drives [list control_cost $name]
    set trial [choose_drive $root $control_drives [list control_cost $name]]
    if {$trial >= $cost} {
      remove_clock_delay $root $buffer
      replace_cell [get_cells [$root getName]] [lindex [get_lib_cells $kept] 0]
      break
    }
    lappend added $buffer
    set cost $trial
  }
  if {$cost >= 1000.0} {
    set outcome [format "%.1f ps short of the window" [expr {$cost - 1000.0}]]
  } else {
    set outcome [format "worst setup slack into or out of its registers %.1f ps" [expr {-$cost}]]
  }
  puts [format "5_eco: %s %.1f ps from the mean, root %s, %d delay buffers (%s), now %.1f ps, %s" \
    $name $offset [[$root getMaster] getName] [llength $added] \
    [join [lmap buffer $added {[$buffer getMaster] getName}] " "] [control_offset $name] $outcome]
}
report_clock_arrival 5_eco_controls

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_scan_hold $hold_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_scan_input_hold
detailed_placement
global_route -end_incremental

# The resizer estimates no parasitics for the nets it made (EST-0027), so a
# second round judges every net on its placement estimate. The global routes
# after the incremental round do not serve: some nets' routes reach only part
# of their pins there (RSZ-0074).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# An incremental detailed route on this database took the old wires as
# obstacles and started with 345,000 violations, so every signal wire goes
# and the router starts again from the updated guides. A hold buffer added
# with the other wires kept gave 1,064,000 violations after the first pass.
proc route_again {name} {
  global block build
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "5_eco: wires of $cleared nets cleared"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/$name.rpt -verbose 1
  puts "5_eco: [drt::detailed_route_num_drvs] router violations"
}

route_again 5_eco_drc

# The extraction drops the router's patches, so the routed database is
# written before it, and written again only after another route.
save_stage 5_eco

# hold on a new extraction, where the nets that the first round split have
# their own wires
extract_to $build/5_eco_second.spef
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "5_eco: extracted again, WNS %.1f ps, hold %.1f ps" $setup $hold]

# A second route follows when hold is short of its last margin or setup of
# the first round's. Setup is repaired before it on the same extraction, by
# threshold swaps, sizing and pin swaps in place.
set last_hold_margin 12
set second_route [expr {$hold < $last_hold_margin || $setup < $setup_margin}]
if {$second_route && $setup < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental
}

# Every other cell is locked, so only the new hold buffers are placed.
if {$second_route} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_scan_hold $last_hold_margin $setup_margin
  repair_timing -hold -hold_margin $last_hold_margin -setup_margin $setup_margin -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route_again 5_eco_hold_drc
  save_stage 5_eco

  # timing after the last route, for the log
  extract_to $build/5_eco_third.spef
  puts [format "5_eco: extracted after the last route, WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# Setup on the extraction after the last route, by threshold swaps alone. A
# swap keeps the cell's outline and pins, so the routed wires stand and no
# route follows, which took 7 to 23 ps from paths repaired before it (runs
# release-1.6 and cluster-eco-second-setup). The global router is started
# only because a swap reports its nets to it, and is not ended, since ending
# it would clear those nets' wires. The extraction has dropped the router's
# patches from this session's database, so the swaps are made on the routed
# database read again from its file.
set final_setup_margin 40
set setup [sta::worst_slack -max]
if {$setup < $final_setup_margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $final_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -repair_tns 100 -verbose
  puts [format "5_eco: threshold swaps after the last route, WNS %.1f -> %.1f ps, hold %.1f ps" $setup [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -fields {slew cap fanout} -digits 1

  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/5_eco.odb
  set routed_block [[$routed getChip] getBlock]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
      [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
      incr swapped
    }
  }
  odb::write_db $routed $build/5_eco.odb.partial
  file rename -force $build/5_eco.odb.partial $build/5_eco.odb
  puts "5_eco: $swapped threshold swaps written to the routed database"
}
