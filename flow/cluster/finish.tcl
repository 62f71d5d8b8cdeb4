source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
read_libraries
foreach corner {slow fast} {
  read_tile_models $corner
}
read_db $build/5_eco.odb

# the spare flops are dont_touch again, as they were before the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the routed tile's abstract and layout go into the merged GDS
finish_layout $tile_lef build/tile/final.gds
