# tree cells, of the first Vt
set clock_buffers [lmap size {4 8 12} {primary_cell BUFx$size $vt_list}]
set clock_root_buffer [primary_cell BUFx12 $vt_list]

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 and
# M6, so it is built and timed with M5's values.
set clock_wire_layer M5

# Clock wires get double spacing on their own layers, M4 to M6, and keep the
# minimum width. Every layer takes rectangles only, and M4 and M5 forbid even
# multiples of the minimum width (M5.W.3), so a double-width wire broke the
# rules wherever it met a pin or a via.
set clock_ndr_spacing 2

# Registers on port paths are held within this distance of the mean clock
# arrival, which the port budgets count from.
set port_register_window 25

# repair after the tree, with margins for extraction and for flat timing
set setup_margin 10
set hold_margin 12

# A scan input's hold read up to 6 ps less once extracted than on the global
# route's estimate, on paths from one flop straight into the next (run
# release-1.7-dev), where the clock tree's wires set it. Scan inputs have the
# whole shift period for setup, so their buffers cost no functional path.
set scan_hold_margin 16
