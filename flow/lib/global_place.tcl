source flow/lib/common.tcl
load_stage 2_floorplan.odb

# synthesis buffers go, so that timing-driven placement sees the real nets
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2 $vt_list]

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
global_connect

report_stage 3_1_global_place
report_cells 3_1_global_place
save_stage 3_1_global_place
