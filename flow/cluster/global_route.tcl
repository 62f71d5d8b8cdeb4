source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/lib/decap.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 4_cts.odb

global_route_first

# repair with global-route parasitics, then route the changed nets again
repair_with_margins
repair_scan_input_hold
reroute_repaired

# decap once the repairs have their room, beside the clock tree first
set decap_share 0.5
place_decap $decap_share {}

global_connect
estimate_parasitics -global_routing
report_clock_arrival 5_1_grt
report_stage 5_1_grt
report_cells 5_1_grt
save_stage 5_1_grt
