# Bit 0 of tile 0's n_out_data bypasses its clamp: every load of the clamp's output
# is moved onto the net that feeds the clamp from the tile, so the tile's
# unknown output reaches the north boundary stage, whose bypass passes data
# straight to ch_n_out_data, while the tile is isolated.
set net [get_nets -of_objects [get_pins {u_tile_r0c0/n_out_data[0]}]]
while 1 {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "clamp_bypassed: [get_full_name $net] has [llength $loads] loads"
  }
  set clamp [get_cells -of_objects [lindex $loads 0]]
  if {![string match BUF* [get_property $clamp ref_name]]} break
  set net [get_nets -of_objects [get_pins -of_objects $clamp -filter "direction == output"]]
}
set clamped [get_nets -of_objects [get_pins -of_objects $clamp -filter "direction == output"]]
foreach load [get_pins -of_objects $clamped -filter "direction == input"] {
  disconnect_pin $clamped $load
  connect_pin $net $load
}
puts "clamp_bypassed: [get_full_name $clamp] ([get_property $clamp ref_name]) bypassed, its loads now on [get_full_name $net]"
