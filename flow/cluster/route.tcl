source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 5_1_grt.odb

# detailed route on the guides that the global route left in the database
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "5_route: $violations router violations"
report_design_area
save_stage 5_route
