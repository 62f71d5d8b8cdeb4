source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set_thread_count $::env(THREADS)
file mkdir $build/views
foreach lef [lef_files $vt_list] {
  read_lef $lef
}

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  set physical {}
  foreach vt $vt_list {
    lappend physical {*}[lmap name {TAPCELL FILLER FILLERxp5} {string cat ${name}_ASAP7_75t_ [vt_tag $vt]}]
  }
  write_verilog -remove_cells $physical $build/views/$design.v
  exit
}

# one corner in each session, or every view would take the slow clock-to-output
foreach lib [liberty_files $view $vt_list] {
  read_liberty $lib
}
read_db $build/$stage.odb

# The functional constraints without set_driving_cell and set_load, which
# the model would count into every arc; the user of the model gives its own.
set source [open flow/$design/func.sdc]
set model_sdc $build/views/${design}_$view.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^(set_driving_cell|set_load)\M} [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# The final views read the extracted parasitics and the built tree, as sign-off
# does. Views of the placed block, which let the cluster be placed before the
# tile is routed, have ideal clocks and placement parasitics.
if {$stage eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $model_sdc
} else {
  read_sdc $model_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib
