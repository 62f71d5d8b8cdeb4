upf_version 2.0
set_design_top cluster
set_scope .

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_ARR -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_ARR
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ARR -ports VDD_ARR
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set array -function {power VDD_ARR} -function {ground VSS}

# domains
set tiles {u_tile_r0c0 u_tile_r0c1 u_tile_r0c2 u_tile_r0c3 u_tile_r1c0 u_tile_r1c1 u_tile_r1c2 u_tile_r1c3}

create_power_domain TOP -include_scope -supply {primary always_on}
create_power_domain ARRAY -elements $tiles -supply {primary array}

# supply states
# VDD_ARR is switched off the die by a package rail, so the design holds no power switch.
# Both rails have the same voltage, so no level shifter is needed.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_ARR -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst cluster_states -supplies {VDD VDD_ARR VSS}
add_pst_state array_on -pst cluster_states -state {ON ON GND}
add_pst_state array_off -pst cluster_states -state {ON OFF GND}

set_level_shifter no_shift -domain ARRAY -applies_to both -no_shift

# isolation
# The clamps are gates of the always-on domain written in the RTL (iso_clamp), so these
# strategies describe the design and no tool inserts isolation cells. Objects are named as in
# the flat netlist delivered with this file. Each tile has two enables, the nets channel_open[i]
# and ring_open[i] from one register per tile in the sequencer, and test_mode opens every clamp.
# The two signals of a strategy isolate together: a clamp holds its tile output at 0 only while
# its enable and test_mode are both low.
set channel_ports {n_out_data n_out_valid n_in_ready e_out_data e_out_valid e_in_ready
                   s_out_data s_out_valid s_in_ready w_out_data w_out_valid w_in_ready}
set ring_ports {cfg_out_data scan_out}

for {set index 0} {$index < 8} {incr index} {
  set tile [lindex $tiles $index]

  set channel_outputs {}
  foreach port $channel_ports {
    lappend channel_outputs $tile/$port
  }
  set_isolation channel_$tile -domain ARRAY \
    -elements $channel_outputs \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set always_on \
    -isolation_signal [list channel_open\[$index\] test_mode] \
    -isolation_sense {low low} \
    -location parent

  set ring_outputs {}
  foreach port $ring_ports {
    lappend ring_outputs $tile/$port
  }
  set_isolation ring_$tile -domain ARRAY \
    -elements $ring_outputs \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set always_on \
    -isolation_signal [list ring_open\[$index\] test_mode] \
    -isolation_sense {low low} \
    -location parent
}
