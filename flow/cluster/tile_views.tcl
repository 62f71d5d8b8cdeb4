source flow/lib/platform.tcl
source flow/tile/setup.tcl

set view $::env(VIEW)
set tile_build build/tile
foreach lef [lef_files $vt_list] {
  read_lef $lef
}

if {$view eq "lef"} {
  read_db $tile_build/3_place.odb
  write_abstract_lef -bloat_occupied_layers $tile_build/tile.lef
  exit
}

# one corner in each session, or every view would take the slow clock-to-output
foreach lib [liberty_files $view $vt_list] {
  read_liberty $lib
}
read_db $tile_build/3_place.odb

# the tile's functional constraints without set_driving_cell, which the model would count into every arc
set source [open flow/tile/func.sdc]
set model_sdc $tile_build/tile_model_$view.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name tile_$view $tile_build/tile_$view.lib
