source tests/check_common.tcl
set level [env_or LEVEL tile]
set name reset_outputs_$level

run_check $name {
  set tile_netlist [env_or TILE_NETLIST build/signoff/tile/layout/final.v]
  set cluster_netlist [env_or CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
  set work [env_or WORK build/checks/$name]
  set seed [env_or SEED 1]
  set bench tests/reset_outputs_$level.sv
  require_files $bench

  if {$level eq "tile"} {
    read_netlists tile [list $tile_netlist]
  } else {
    read_netlists cluster [list $cluster_netlist $tile_netlist]
  }
  set case [apply_case]
  if {$case ne ""} {
    append work _$case
  }
  file mkdir $work
  set netlist [write_sim_netlist $work/netlist.v]
  write_cell_models $work/cells.v $netlist

  set result [simulate $work reset_outputs_tb [list $bench $work/netlist.v $work/cells.v] [list +seed=$seed]]
  set channel [open $work/sim.log w]
  puts $channel $result
  close $channel

  set figure ""
  set passed 0
  foreach line [split $result \n] {
    if {[regexp {^(ERROR|  )} $line]} {
      puts $line
    }
    if {[regexp {^RESET (PASS|FAIL) (.*)$} $line -> verdict figure]} {
      set passed [expr {$verdict eq "PASS"}]
    }
  }
  if {$figure eq ""} {
    error "the bench printed no verdict"
  }
  summary $name $passed $figure [expr {$passed ? "" : "see $work/sim.log"}]
  if {!$passed} {
    exit 1
  }
}
