# a cluster stage: the kit, the tile's timing models, the database and the flow's SDC
proc load_cluster_stage {odb} {
  global build sdc_file dont_use
  read_libraries
  foreach corner {slow fast} {
    read_tile_models $corner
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

# Scan inputs: the functional SDC false-paths them, and in shift their data
# meets the first flop with no input delay after the mean arrival, where the
# top's west branch clocks later. Their hold is repaired with the false path
# lifted, and the SDC is then read again. Their setup has the whole 10 ns of
# shift, so only their functional-period setup is left out of this repair.
# Every other path keeps its setup: allowing setup misses here put two hold
# buffers on a channel enable's driver and missed setup into tile r0c0.
proc repair_scan_input_hold {} {
  global sdc_file hold_margin setup_margin
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  set_false_path -setup -from [get_ports {scan_in[*]}]
  repair_scan_hold $hold_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -verbose
  repair_scan_hold $hold_margin $setup_margin
  read_sdc $sdc_file
  free_test_inputs
}
