# Chain 1 of tile 1, cluster chain 5, is open at the tile's scan input: the
# cluster pin no longer reaches it, so that chain shifts nothing while the
# other chains still do.
set pin [get_pins {u_tile_r0c1/scan_in[1]}]
disconnect_pin [get_nets -of_objects $pin] $pin
puts "cluster_scan_open: u_tile_r0c1/scan_in\[1\] disconnected"
