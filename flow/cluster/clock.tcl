# tree cells, of the first Vt
set clock_buffers [lmap size {4 8 12} {primary_cell BUFx$size $vt_list}]
set clock_root_buffer [primary_cell BUFx12 $vt_list]

# The platform estimates clock wires at 51 ohm/um; the trees run on M5 and
# M6, so they are built and timed with M5's values.
set clock_wire_layer M5

# clock wires at double spacing and minimum width, as in the tile
set clock_ndr_spacing 2

# Registers on port paths are held within this distance of the mean clock
# arrival, which the port budgets count from.
set port_register_window 25

# The top's registers are clocked as late as the tiles' own registers: each
# early branch is delayed behind its root by a chain of these buffers, of
# about this delay (ps) at the slow corner, at most this many in all.
set clock_delay_buffer [primary_cell BUFx4 $vt_list]
set clock_delay_step 26.0
set clock_delay_limit 200

# repair after the tree, with margins for extraction and for flat timing
set setup_margin 10
set hold_margin 12

# Each tile's own registers in the top, one per tile in each of these arrays,
# are clocked from the taps of the tile clock gates' trunk, whose buffers
# stand no more than this far apart (um).
set tile_control_registers {u_power_seq.clock_on u_power_seq.tile_reset_n u_power_seq.ring_open u_power_seq.channel_open u_cfg_loader.ring_shift u_cfg_loader.ring_commit}
set trunk_segment 100
