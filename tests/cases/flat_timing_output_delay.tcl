# The boundary valids are given 900 ps of output delay in place of 400, which
# leaves less than the tile's output register and the outbound bypass need.
lappend amendments {set_output_delay -clock clk -max -add_delay 900 [get_ports {ch_*_out_valid*}]}
