# a cluster stage: the kit, the tile's timing models, the database and the flow's SDC
proc load_cluster_stage {odb} {
  global build sdc_file dont_use tile_liberty
  read_libraries
  foreach corner {slow fast} {
    read_liberty -corner $corner $tile_liberty($corner)
  }
  read_db $build/$odb
  read_sdc $sdc_file
  free_test_inputs
  set_routing_rc
  # the platform gives M8 and M9 no resistance; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_dont_use $dont_use
}
