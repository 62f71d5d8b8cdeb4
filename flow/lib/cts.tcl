source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
load_stage 3_place.odb
estimate_parasitics -placement

# The tree is built without sink clustering: leaf buffers then serve the
# registers behind each clock gate as they serve free registers, and gated
# and free branches end within the port window of the mean arrival.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters

# The tree connects the spare flops' clock pins and hold repair buffers their
# scan inputs, and a dont_touch flop refuses both (ODB-0369, ODB-0370 in the
# tree, RSZ-3009 in hold repair), so the flops are free from here until the
# finishing stage. Being fixed, and of SDF* masters, which are dont_use, they
# are neither moved nor resized meanwhile.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -balance_levels -repair_clock_nets -apply_ndr none
release_regions
detailed_placement

# clock wires at double spacing
create_ndr -name clock_spacing \
  -spacing [list $min_clock_layer:$max_routing_layer *$clock_ndr_spacing]
assign_ndr -ndr clock_spacing -all_clocks

# The port delays follow the built tree: with the tree flag set, the SDC
# measures the mean arrival again and refers the ports to it.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_inputs
estimate_parasitics -placement
report_timing_summary 4_cts_tree

repair_with_margins
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_arrival 4_cts
report_stage 4_cts
report_cells 4_cts
save_stage 4_cts
