set design tile
set clock_port clk
set clock_period 1000

# synthesis
set vt_list {LVT RVT SLVT}
set slvt_share_max 0.35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_keep_modules {chan_fifo byte_xbar retime_bank chan_out cfg_ring tile_config pe_cmac}

# floorplan: the side from the cell area of the first synthesis (um2), so that
# scan, repair and the tree, about a quarter more, end at 54%; on the 0.064 um
# pitch of M6 and M7
set synth_area_first 3337.1
set tile_side [format %.3f [expr {round(sqrt(1.25 * $synth_area_first / 0.54) / 0.064) * 0.064}]]
set core_margin 0.54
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

# scan
set scan_chains 4
set flow_free_inputs {scan_en test_mode}

# layout picture: units by instance name
set image_units {u_pe_cmac.* PE u_byte_xbar.* crossbar g_fifo* FIFO *u_retime_bank.* retiming *u_chan_out.* output u_cfg_ring.* ring u_tile_config.* configuration}

# supplies
set power_net VDD_ARR
set ground_net VSS
