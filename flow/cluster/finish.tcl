source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
read_libraries
foreach corner {slow fast} {
  read_tile_models $corner
}
read_db $build/5_eco.odb

# the routed tile's abstract and layout go into the merged GDS
finish_layout $tile_lef build/tile/final.gds
