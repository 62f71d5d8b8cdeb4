source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 4_cts.odb

# global route, a quarter of each layer's tracks held back
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_arrival 5_1_grt_first
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with global-route parasitics, then route the changed nets again
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
report_clock_arrival 5_1_grt
report_stage 5_1_grt
report_cells 5_1_grt
save_stage 5_1_grt
