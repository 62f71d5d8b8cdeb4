source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]

# Nets whose routed wires sign-off's routing check faulted although the
# router counted none, routed again with every other wire kept. The tile's
# scan-enable net scan_enable_1_65 ended one M3 track beside the end of a
# tree net's M3 stub, a corner-spacing fault (run release-1.7-dev4); the
# tree nets carry the clock spacing rule, and the router seems not to hold
# them to the layer's corner rule. The route is repeatable at a fixed thread
# count, so a listed net that is missing means the route has changed and the
# list must be read again.
set reroute_nets [dict get {tile {scan_enable_1_65} cluster {}} $design]

if {[llength $reroute_nets] > 0} {
  global_route -start_incremental
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "5_fix: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/5_fix_drc.rpt -verbose 1
}
puts "5_fix: [llength $reroute_nets] nets routed again, [drt::detailed_route_num_drvs] router violations"
save_stage 5_fix
