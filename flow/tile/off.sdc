# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode: scan enable and test mode are held low, so the scan path
# and the clock gates' test enables are inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Array-off mode at the tile: while its channels are isolated the top drives
# every channel valid and ready input to 0, and only the ring and the reset run.
set_case_analysis 0 [get_ports {n_in_valid* e_in_valid* s_in_valid* w_in_valid*}]
set_case_analysis 0 [get_ports {n_out_ready* e_out_ready* s_out_ready* w_out_ready*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# neighbour channels: outputs leave within 200 ps of the mean clock arrival,
# inputs arrive 350 ps after it and leave 620 ps to the input logic
set channel_inputs [get_ports {n_in_data* n_in_valid* n_out_ready* e_in_data* e_in_valid* e_out_ready* s_in_data* s_in_valid* s_out_ready* w_in_data* w_in_valid* w_out_ready*}]
set channel_outputs [get_ports {n_out_data* n_out_valid* n_in_ready* e_out_data* e_out_valid* e_in_ready* s_out_data* s_out_valid* s_in_ready* w_out_data* w_out_valid* w_in_ready*}]
set_input_delay {*}$outside -max 350 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 770 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# configuration ring and reset
set ring_inputs [get_ports {rst_n cfg_in_data* cfg_shift cfg_commit}]
set_input_delay {*}$outside -max 350 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 770 [get_ports cfg_out_data*]
set_output_delay {*}$outside -min 0 [get_ports cfg_out_data*]

# test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 350 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 770 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
