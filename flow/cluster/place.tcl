source flow/lib/common.tcl
source flow/cluster/load.tcl
load_cluster_stage 3_1_global_place.odb

# Repair buffers the nets on the spare flops' scan and clock pins, which a
# dont_touch flop refuses (RSZ-3006, RSZ-3009), so the flops are free while
# this stage repairs and dont_touch again in its database. Fixed, and of
# SDF* masters, which are dont_use, they are neither moved nor resized.
set spare_flops [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}}]
foreach flop $spare_flops {
  $flop setDoNotTouch 0
}

set test_controls [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Synthesis maps more than the SLVT share of the top. Cells with slack to spare
# go to their RVT twins, and timing repair gives SLVT back only where paths need it.
set vt_slack_margin 150
set swapped 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_R} twin] || [string match spare_* [get_full_name $inst]]} continue
  set slack inf
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > $vt_slack_margin} {
    replace_cell $inst [lindex [get_lib_cells $twin] 0]
    incr swapped
  }
}
puts "SLVT cells moved to RVT: $swapped"
estimate_parasitics -placement

# electrical repair, then legal placement
# The scan inputs run from the west pins to tiles up to 420 um away, and
# routed, such a net came out slower than its estimate at every later repair
# (320.6 ps at SS against 320). Wires are split at 160 um, just above the
# length that the resizer finds fastest for this wire RC.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 160
detailed_placement
estimate_parasitics -placement

set_case_analysis 0 $test_controls

# setup repair before the tree, at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells that placement and repair added
global_connect

foreach flop $spare_flops {
  $flop setDoNotTouch 1
}

report_stage 3_place
report_cells 3_place
save_stage 3_place
write_def $build/3_place.def
