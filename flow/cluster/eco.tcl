source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 5_route.odb
set block [ord::get_db_block]

# parasitics of the routed wires, then the SDC again so that the port delays
# count from the extracted mean arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_routed.spef
}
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
# routed again below, clock nets too, which moves slack by several
# picoseconds, so setup is repaired to 30 ps and hold to 16 ps, which also
# leaves room for the paths from the tiles, whose timing models carry no OCV.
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
set setup_margin 30
set hold_margin 16
global_route -start_incremental

# The control registers of each column come out 55 to 65 ps ahead of the
# mean on the routed clock, against about 0 on the tree's estimates, since
# the long tile branches gain more on their wires. A branch more than 40 ps
# early gets delay buffers ahead of its root, so that the channel enables
# among its registers stay inside the port registers' window.
lassign [::clock_arrival::measure $clock_port] clock pins means
set mean [dict get $means slow]
set offsets [dict create]
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clock_controls_* [$net getName]]} continue
  dict lappend offsets [$net getName] [expr {([dict get $corners slow] - $mean) * 1e12}]
}
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_buffers 0
dict for {name values} $offsets {
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set count [expr {$offset < -40 ? int(ceil((-$offset - 40) / $clock_delay_step)) : 0}]
  puts [format "5_eco: %s %.1f ps from the mean, %d delay buffers" $name $offset $count]
  set root [[[$block findNet $name] getFirstOutput] getInst]
  for {set k 0} {$k < $count} {incr k} {
    set input [$root findITerm A]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clock_eco_delay_buffer_$delay_buffers]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_eco_delay_net_$delay_buffers]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    incr delay_buffers
  }
}
report_clock_arrival 5_eco_controls

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco_second.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_second.spef
}
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "5_eco: extracted again, WNS %.1f ps, hold %.1f ps" $setup $hold]

# Every other cell is locked, so only the new hold buffers are placed.
set last_hold_margin 12
if {$hold < $last_hold_margin} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $last_hold_margin -setup_margin $setup_margin -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route_again 5_eco_hold_drc
  save_stage 5_eco
}
