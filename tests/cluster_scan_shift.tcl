source tests/check_common.tcl
set name scan_shift_cluster

# The shift bench of the tile check drives the cluster through its own pins:
# forty chains, thirty-two through the tiles and eight of the top.
run_check $name {
  set tile_netlist [env_or TILE_NETLIST build/signoff/tile/layout/final.v]
  set cluster_netlist [env_or CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
  set work [env_or WORK build/checks/$name]
  set seed [env_or SEED 1]
  require_files tests/scan_shift.sv

  read_netlists cluster [list $cluster_netlist $tile_netlist]
  set case [apply_case]
  if {$case ne ""} {
    append work _$case
  }
  file mkdir $work
  set netlist [write_sim_netlist $work/netlist.v]
  write_cell_models $work/cells.v $netlist

  set flops 0
  foreach cell [all_registers -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      incr flops
    }
  }
  set chains [llength [get_ports scan_in*]]
  if {$flops == 0 || $chains != 40} {
    error "$flops scan flops and $chains scan inputs"
  }

  # both clocks shift together; every other input is held at 0
  set connections {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    regexp {^(.*)\[\d+\]$} $port_name -> port_name
    if {[dict exists $connections $port_name]} continue
    if {$port_name in {clk pclk}} {
      dict set connections $port_name clk
    } elseif {$port_name in {scan_en test_mode scan_in scan_out}} {
      dict set connections $port_name $port_name
    } elseif {[get_property $port direction] eq "input"} {
      dict set connections $port_name "'0"
    } else {
      dict set connections $port_name ""
    }
  }
  set channel [open $work/dut.sv w]
  puts $channel "module scan_shift_dut (
  input logic clk,
  input logic scan_en,
  input logic test_mode,
  input logic \[[expr {$chains - 1}]:0\] scan_in,
  output logic \[[expr {$chains - 1}]:0\] scan_out
);
  cluster u_design (
    [join [lmap {port signal} $connections {string cat .$port ( $signal )}] ",\n    "]
  );
endmodule"
  close $channel

  set result [simulate $work scan_shift_tb [list -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.FLOPS=$flops \
    tests/scan_shift.sv $work/dut.sv $work/netlist.v $work/cells.v] [list +seed=$seed]]
  set channel [open $work/sim.log w]
  puts $channel $result
  close $channel

  set passed 0
  set failed_chains {}
  foreach line [split $result \n] {
    if {[regexp {^chain (\d+): .*FAIL} $line -> chain]} {
      lappend failed_chains $chain
    }
    if {[regexp {^chains found hold} $line]} {
      puts $line
    }
    if {[regexp {^SHIFT PASS} $line]} {
      set passed 1
    }
  }
  set figure "chains=[expr {$chains - [llength $failed_chains]}]/$chains scan_flops=$flops"
  summary $name $passed $figure [expr {$passed ? "" : "chains [join $failed_chains {, }] do not shift, see $work/sim.log"}]
  if {!$passed} {
    exit 1
  }
}
