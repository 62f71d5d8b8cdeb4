# clocks
if {$cluster_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$cluster_mode eq "shift"} {
  # scan shift: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # scan shift: the clamps are transparent and the tile clocks run
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional capture: no flop takes its scan input
  set_case_analysis 0 [get_ports scan_en]
  # outside test, the clamps and the tile clock gates follow the sequencer
  set_case_analysis 0 [get_ports test_mode]
}

# isolation
if {$cluster_mode eq "off"} {
  # Reload window: the channel enable registers hold every channel clamp closed.
  # Their flops have only an inverted output, so QN at 1 means closed.
  set_case_analysis 1 [get_pins -of_objects [get_cells {u_power_seq.channel_open*}] -filter "direction == output"]
  # Reload window: the ring enable registers hold the ring and scan clamps open, so the ring hops through the top are timed.
  set_case_analysis 0 [get_pins -of_objects [get_cells {u_power_seq.ring_open*}] -filter "direction == output"]
}

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# boundary channels
if {$cluster_mode eq "shift"} {
  set channel_delay 5000
} else {
  set channel_delay 400
}
set channel_inputs [get_ports {ch_*_in_data* ch_*_in_valid* ch_*_out_ready*}]
set channel_outputs [get_ports {ch_*_in_ready* ch_*_out_data* ch_*_out_valid*}]
set_input_delay {*}$clk_outside -max $channel_delay $channel_inputs
set_input_delay {*}$clk_outside -min 0 $channel_inputs
set_output_delay {*}$clk_outside -max $channel_delay $channel_outputs
set_output_delay {*}$clk_outside -min 0 $channel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan chains: 0 to 38 on clk (tiles, then the top), 39 on pclk, 5 ns in every mode
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set pclk_scan_input [get_ports {scan_in[39]}]
set pclk_scan_output [get_ports {scan_out[39]}]
set_input_delay {*}$clk_outside -max 5000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 5000 $pclk_scan_input
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_input
set_output_delay {*}$pclk_outside -max 5000 $pclk_scan_output
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_output
if {$cluster_mode eq "shift"} {
  # The test controls are held by case analysis in every mode, so these delays
  # time nothing here; they give the shift model its scan_en and test_mode arcs.
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -max 5000 $test_controls
  set_input_delay {*}$clk_outside -min 0 $test_controls
} else {
  # scan data moves only while scan_en is 1, which this mode holds at 0
  set_false_path -from [get_ports {scan_in[*]}]
  # a scan output shows a chain's last flop, which has no function while scan_en is 0
  set_false_path -to [get_ports {scan_out[*]}]
}

# power control and resets
set asynchronous_inputs [get_ports {rst_n presetn pwr_req pwr_good}]
set_input_delay {*}$clk_outside 0 [get_ports {rst_n pwr_req pwr_good}]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_output_delay {*}$clk_outside 0 [get_ports pwr_ack]
# The power manager and the reset sources are asynchronous to both clocks, and each
# input enters a two-stage synchronizer: bound the wire from the pin to its first stage.
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# an asynchronous source has no hold relation with the capturing clock
set_false_path -hold -from $asynchronous_inputs
# the power manager samples the acknowledge asynchronously: bound the wire from its register to the pin
set_max_delay 1000 -ignore_clock_latency -to [get_ports pwr_ack]
# an asynchronous reader has no hold relation with clk
set_false_path -hold -to [get_ports pwr_ack]

# APB bridge
# The request passes to clk through two synchronizer stages, 2 ns at least, and its
# fields are held until the answer: 1 ns keeps every bit settled before it is taken.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The answer passes to pclk through two synchronizer stages, 20 ns at least, and its
# data is held until the request falls: the same 1 ns bound holds it well inside that.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so the request side has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# nor has the answer side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
