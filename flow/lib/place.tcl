source flow/lib/common.tcl
load_stage 3_1_global_place.odb
estimate_parasitics -placement

# electrical repair, then legal placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup repair before the tree, at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage 3_place
report_cells 3_place
save_stage 3_place
