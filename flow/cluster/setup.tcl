set design cluster
set clock_port clk
set clock_period 1000

# synthesis, with the tile's settings; the tile is a hardened block here
set vt_list {LVT RVT SLVT}
set slvt_share_max 0.35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_keep_modules {apb_slave apb_bridge cfg_image cfg_loader power_seq edge_stage}
set synth_blackboxes {tile}

# tile views from the tile flow
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/views"}]
set tile_lef $tile_views/tile.lef
foreach corner {slow typical fast} {
  foreach side {late early} {
    set tile_liberty($corner,$side) $tile_views/tile_${corner}_$side.lib
  }
}

# The tile's late model serves maximum paths and its early model minimum
# paths, so that hold into the top sees each tile output as early as it is.
proc read_tile_models {corner} {
  global tile_liberty
  read_liberty -corner $corner -max $tile_liberty($corner,late)
  read_liberty -corner $corner -min $tile_liberty($corner,early)
}

# floorplan, in um: strips and channels around the tiles, from the cluster floorplan of the specification
set west_strip 24
set east_strip 10
set edge_strip 10
set column_channel 10
set spine 28
set core_margin 0.864
set keepout_side 20
set macro_halo 1.08

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.60
set tap_distance 25

# spare cells: the largest pitches (um) at which each region's groups keep
# every cell within reach; the groups in the channels between tile columns,
# one per tile row, need none
set spare_pitch {south 55 spine 38 north 55 west 30 east 55}
set spare_group_count 46

# scan: the top's chains by clock and scan pin; the resizer leaves nets under
# case analysis alone, so the flow times and repairs with the test controls free
set scan_chains_by_clock {clk {32 33 34 35 36 37 38} pclk {39}}
set scan_chain_limit 1000
set flow_free_inputs {scan_en test_mode}

# supplies: straps in um; cut pitches that keep the via arrays within the deck's spacing
set power_net VDD
set array_power_net VDD_ARR
set ground_net VSS
set m7_width 0.544
set m7_pitch 10.8
set upper_width 1.6
set upper_pitch 4.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
