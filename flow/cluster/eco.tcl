source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
set ::clock_tree_built 1
load_cluster_stage 5_route.odb
set block [ord::get_db_block]

# The tree step gives each delay buffer and its output net one name, which a
# Verilog netlist cannot hold, so the nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^clock_delay_[0-9]+$} [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "5_eco: $renamed delay buffer nets renamed"

# parasitics of the routed wires, then the SDC again so that the port delays
# count from the extracted mean arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_routed.spef
}
read_sdc $sdc_file
free_test_inputs
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Slew at the input ports' buffers and the last setup miss, with the flow's
# margins. The resizer keeps no parasitics of its own here (EST-0027) and
# judges new and changed nets without their wires, which let one port
# buffer's slew through.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Scan inputs: the functional SDC false-paths them, and in shift their data
# meets the first flop with no input delay after the mean arrival, where the
# top's west branch clocks later. Their hold is repaired here with the false
# path lifted; their setup has the whole 10 ns of shift, so the
# functional-period setup that repair sees on them is allowed.
unset_path_exceptions -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose

detailed_placement
check_placement -verbose

# An incremental detailed route on this database took the old wires as
# obstacles and started with 345,000 violations, so every signal wire goes
# and the router starts again from the updated guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "5_eco: wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $build/5_eco_congestion.rpt
global_connect

detailed_route -output_drc $build/5_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "5_eco: $violations router violations"
save_stage 5_eco
