source tests/check_common.tcl
set name isolation_sim

run_check $name {
  set tile_netlist [env_or TILE_NETLIST build/signoff/tile/layout/final.v]
  set cluster_netlist [env_or CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
  set work [env_or WORK build/checks/$name]
  set seed [env_or SEED 1]
  require_files tests/isolation_sim.sv

  read_netlists cluster [list $cluster_netlist $tile_netlist]
  set case [apply_case]
  if {$case ne ""} {
    append work _$case
  }
  file mkdir $work
  set netlist [write_sim_netlist $work/netlist.v]
  write_cell_models $work/cells.v $netlist

  # tiles by index 4R + C
  set tiles {}
  foreach cell [get_cells u_tile_r*c*] {
    if {![regexp {^u_tile_r([01])c([0-3])$} [get_full_name $cell] -> row column]} continue
    dict set tiles [expr {4 * $row + $column}] [get_full_name $cell]
  }
  if {[dict size $tiles] != 8} {
    error "[dict size $tiles] tile instances found, 8 expected"
  }

  # Each tile's outputs by the enable whose clamps cover them: ring and scan
  # outputs by the ring enable, every other output by the channel enable.
  set channel_outputs {}
  set ring_outputs {}
  foreach pin [get_pins [dict get $tiles 0]/*] {
    if {[get_property $pin direction] ne "output"} continue
    set port [lindex [split [get_full_name $pin] /] end]
    regsub {\[\d+\]$} $port {} port
    if {$port in {cfg_out_data scan_out}} {
      lappend ring_outputs $port
    } elseif {[regexp {^[nesw]_(in_ready|out_data|out_valid)$} $port]} {
      lappend channel_outputs $port
    } else {
      error "tile output $port belongs to no clamp enable"
    }
  }
  set channel_outputs [lsort -unique $channel_outputs]
  set ring_outputs [lsort -unique $ring_outputs]
  if {[llength $channel_outputs] != 12 || [llength $ring_outputs] != 2} {
    error "tile outputs: [llength $channel_outputs] channel ports, [llength $ring_outputs] ring ports"
  }

  # the enable registers of the sequencer, one of each per tile
  foreach enable {channel_open ring_open} {
    set found {}
    foreach cell [get_cells u_power_seq.${enable}*] {
      if {[regexp "^u_power_seq\\.${enable}\\\[(\\d)\\\]" [get_full_name $cell] -> index]} {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        dict set found $index "dut.[verilog_name [get_full_name $cell]].[get_property [lindex $outputs 0] lib_pin_name]"
      }
    }
    if {[dict size $found] != 8} {
      error "[dict size $found] $enable registers found, 8 expected"
    }
    set references($enable) [lmap t {7 6 5 4 3 2 1 0} {dict get $found $t}]
  }

  set top_registers [register_outputs ""]
  set tile_registers {}
  dict for {t instance} $tiles {
    dict set tile_registers $t [register_outputs $instance]
  }

  set probes [open $work/probes.svh w]
  puts $probes "localparam int TOP_REGISTERS = [llength $top_registers];"
  puts $probes "localparam int TILE_REGISTERS = [llength [dict get $tile_registers 0]];"
  puts $probes "wire \[7:0\] channel_enable = {[join $references(channel_open) {, }]};"
  puts $probes "wire \[7:0\] ring_enable = {[join $references(ring_open) {, }]};"
  puts $probes "function automatic bit top_unknown();\n  return (^{\n    [join $top_registers ",\n    "]}) === 1'bx;\nendfunction"
  puts $probes "task automatic report_top_unknown();\n  int shown = 0;"
  foreach reference $top_registers {
    puts $probes "  if (shown < 20 && $reference === 1'bx) begin \$display(\"  unknown %s\", \"[string map {\\ {}} $reference]\"); shown++; end"
  }
  puts $probes "endtask"
  puts $probes "function automatic bit tile_unknown(int t);\n  case (t)"
  dict for {t references_of_tile} $tile_registers {
    puts $probes "    $t: return (^{\n      [join $references_of_tile ",\n      "]}) === 1'bx;"
  }
  puts $probes "  endcase\n  return 1'b1;\nendfunction"
  foreach {task action outputs} [list isolate_channel force $channel_outputs open_channel release $channel_outputs \
                                     isolate_ring force $ring_outputs open_ring release $ring_outputs] {
    puts $probes "task automatic $task\(int t);\n  case (t)"
    dict for {t instance} $tiles {
      set statements [lmap port $outputs {
        expr {$action eq "force" ? "force dut.$instance.$port = 'x;" : "release dut.$instance.$port;"}
      }]
      puts $probes "    $t: begin\n      [join $statements "\n      "]\n    end"
    }
    puts $probes "  endcase\nendtask"
  }
  close $probes

  set result [simulate $work isolation_sim_tb [list -I$work tests/isolation_sim.sv $work/netlist.v $work/cells.v] \
    [list +seed=$seed]]
  set channel [open $work/sim.log w]
  puts $channel $result
  close $channel

  set figure ""
  set passed 0
  foreach line [split $result \n] {
    if {[regexp {^(ERROR|  )} $line]} {
      puts $line
    }
    if {[regexp {^ISOLATION (PASS|FAIL) (.*)$} $line -> verdict figure]} {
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
