set design tile
set clock_port clk
set clock_period 1000

# synthesis
set vt_list {LVT RVT SLVT}
set slvt_share_max 0.35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_keep_modules {chan_fifo byte_xbar retime_bank chan_out cfg_ring tile_config pe_cmac}

# floorplan: the side was first set from the first synthesis, as the square
# root of 1.25 times its 3,337.1 um2 over 0.54 (87.872 um). It is corrected
# once from the first routed tile, whose cells and taps took 3,866 um2, so that
# they fill 54% of the core; on the 0.064 um pitch of M6 and M7.
set routed_area_first 3866
set core_margin 0.54
set tile_side [format %.3f [expr {round((sqrt($routed_area_first / 0.54) + 2 * $core_margin) / 0.064) * 0.064}]]
set utilization_target 0.54

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_channel_span 0.40
set south_control_span 0.12

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.66
set tap_distance 25

# A limit of the flow's own, not of the SDC: the first routed tile had a
# BUFx6f driving 63 PE gates, whose slew passed repair on estimated wires and
# reached 347 ps against 320 once extracted.
set max_fanout 24

# spare cells: groups on a square grid over the core
set spare_grid 3
set spare_group_count 9

# scan
set scan_chains 4
set flow_free_inputs {scan_en test_mode}

# layout picture: units by instance name
set image_units {u_pe_cmac.* PE u_byte_xbar.* crossbar g_fifo* FIFO *u_retime_bank.* retiming *u_chan_out.* output u_cfg_ring.* ring u_tile_config.* configuration}

# supplies
set power_net VDD_ARR
set ground_net VSS
