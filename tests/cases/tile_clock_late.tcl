# Tile 0's clock pin is fed through a chain of 24 buffers, as a gate placed far
# from its tile or a tree left unbalanced would, so that tile's registers are
# clocked about 250 ps late against its neighbours.
set net [get_nets -of_objects [get_pins u_tile_r0c0/clk]]
disconnect_pin $net u_tile_r0c0/clk
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
for {set index 0} {$index < 24} {incr index} {
  make_instance tile_clock_late_$index $buffer
  connect_pin $net tile_clock_late_$index/A
  make_net tile_clock_late_net_$index
  set net tile_clock_late_net_$index
  connect_pin $net tile_clock_late_$index/Y
}
connect_pin $net u_tile_r0c0/clk
puts "tile_clock_late: 24 buffers ahead of u_tile_r0c0/clk"
