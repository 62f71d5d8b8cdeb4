source flow/lib/common.tcl
load_stage 3_1_global_place.odb
estimate_parasitics -placement

# Repair buffers the nets on the spare flops' scan and clock pins, which a
# dont_touch flop refuses (RSZ-3006, RSZ-3009), so the flops are free while
# this stage repairs and dont_touch again in its database. Fixed, and of
# SDF* masters, which are dont_use, they are neither moved nor resized.
set spare_flops [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}}]
foreach flop $spare_flops {
  $flop setDoNotTouch 0
}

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

foreach flop $spare_flops {
  $flop setDoNotTouch 1
}

report_stage 3_place
report_cells 3_place
save_stage 3_place
