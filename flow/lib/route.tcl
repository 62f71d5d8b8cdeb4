source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
source flow/lib/decap.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb

global_route_first

# repair with global-route parasitics, then route the changed nets again
repair_with_margins
reroute_repaired

# The global route reads no M1, so decap waits until the repairs have their
# room: beside the clock tree and in the PE first, then elsewhere.
set decap_share 0.5
place_decap $decap_share {u_pe_cmac.*}

# ASAP7 has no antenna rules, so this finds nothing; a kit with rules gets
# jumpers here and diodes from its own cell list.
if {[check_antennas -report_file $build/5_1_antenna.rpt] > 0} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $build/5_1_antenna_repaired.rpt
}

global_connect
estimate_parasitics -global_routing
report_clock_arrival 5_1_grt
report_stage 5_1_grt
save_stage 5_1_grt

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "5_route: $violations router violations"
check_antennas -report_file $build/5_route_antenna.rpt
report_design_area
save_stage 5_route
