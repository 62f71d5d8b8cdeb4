source flow/lib/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file

source flow/$design/floorplan.tcl

tapcell -distance $tap_distance \
  -tapcell_master [primary_cell TAPCELL $vt_list] \
  -endcap_master [primary_cell TAPCELL $vt_list] \
  -halo_width_x 2 -halo_width_y 2

source flow/$design/pdn.tcl

report_cells 2_floorplan
save_stage 2_floorplan
