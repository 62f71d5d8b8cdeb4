source flow/lib/common.tcl
source flow/cluster/load.tcl
load_cluster_stage 2_floorplan.odb

# synthesis buffers go, so that timing-driven placement sees the real nets
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2 $vt_list]

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
