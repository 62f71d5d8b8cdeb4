source flow/lib/platform.tcl

set vt_list {LVT RVT SLVT}
set time_limit [expr {[info exists ::env(TIME_LIMIT)] ? $::env(TIME_LIMIT) : 1800}]

# Every script ends in one summary line that make collects. An error on the
# way (a missing file, tool or report line) is a failure too.
proc summary {name passed figure {reason ""}} {
  if {$passed} {
    puts "PASS $name $figure"
  } else {
    puts "FAIL $name $figure $reason"
  }
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts stderr $::errorInfo
    summary $name 0 - "stopped: [lindex [split $message \n] 0]"
    exit 1
  }
}

proc require_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      error "$file missing"
    }
  }
}

proc require_tools {args} {
  foreach tool $args {
    if {[auto_execok $tool] eq ""} {
      error "$tool not found"
    }
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The netlists, the top's first, linked under the top. A lower level's
# netlist is read after the top's, so that its module replaces any stub of it
# that the top's netlist carries.
proc read_netlists {top netlists {corner slow}} {
  global vt_list
  require_files {*}$netlists
  foreach lib [liberty_files $corner $vt_list] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design $top]} {
    error "$top does not link"
  }
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[llength [get_cells [get_full_name $cell]/*]] == 0} {
      error "[get_full_name $cell] has no cells: its netlist was not read"
    }
  }
}

# a case edits the linked netlists before they are written
proc apply_case {} {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    require_files $::env(CASE)
    uplevel #0 [list source $::env(CASE)]
    return [file rootname [file tail $::env(CASE)]]
  }
  return ""
}

# The kit has Verilog models of its RVT cells only, and every Vt has the same
# function, so the netlist is simulated on RVT names.
proc write_sim_netlist {file} {
  write_verilog $file.full
  set channel [open $file.full]
  set netlist [read $channel]
  close $channel
  file delete $file.full
  regsub -all {_ASAP7_75t_(SL|L)\M} $netlist {_ASAP7_75t_R} netlist

  # A net named like an instance of its module is a redeclaration to Icarus
  # (the cluster's clock delay chain names each buffer and its net alike), so
  # such a net is renamed in the simulation's copy.
  set renamed 0
  set modules {}
  foreach module [regexp -all -inline {module .*?endmodule} $netlist] {
    set instances [regexp -all -inline -line {^\s*\w+\s+(\w+)\s*\(} $module]
    set names {}
    foreach {match instance} $instances {
      dict set names $instance 1
    }
    foreach {match net} [regexp -all -inline -line {^\s*wire\s+(\w+);} $module] {
      if {[dict exists $names $net]} {
        regsub -all "\\m$net\\M(?!\\s*\\()" $module ${net}_net module
        incr renamed
      }
    }
    lappend modules $module
  }
  if {$renamed} {
    puts "write_sim_netlist: $renamed nets named like an instance renamed"
    set netlist [join $modules \n]
  }
  set channel [open $file w]
  puts -nonewline $channel $netlist
  close $channel
  return $netlist
}

# Flop outputs get 50 ps, so that a flop behind a clock gate, whose clock rises
# a few zero-delay events later, still takes its neighbour's old value. Timing
# checks and path delays play no part at zero delay and double the run time.
proc write_cell_models {file netlist} {
  global platform_dir
  set model_dir $platform_dir/verilog/stdcell
  set models {}
  foreach model [concat [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v] [list $model_dir/empty.v]] {
    set channel [open $model]
    append models [read $channel] \n
    close $channel
  }
  if {[regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $models {buf #0.05 (\1, \2);} models] == 0} {
    error "no flop output found in the kit's models"
  }
  regsub -all {\t// Timing.*?endspecify\n} $models {} models
  regsub -all {\twire delayed_[^;]*;\n} $models {} models
  set models [string map {delayed_ {}} $models]

  set missing {}
  foreach master [lsort -unique [regexp -all -inline -line {^\s*\w+_ASAP7_75t_R\M} $netlist]] {
    set master [string trim $master]
    if {![regexp "module $master\\M" $models]} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    error "no model for [join $missing {, }]"
  }
  set channel [open $file w]
  puts $channel $models
  close $channel
}

# a Verilog name as a hierarchical reference takes the escaped form
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Output pin of each register under the instance path given (empty for the
# top's own), as a reference below the bench's dut. The flops of the kit have
# one output each, Q or QN.
proc register_outputs {prefix} {
  set references {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set parts [split $name /]
    if {$prefix eq "" ? [llength $parts] != 1 : [lindex $parts 0] ne $prefix || [llength $parts] != 2} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
      error "register $name has [llength $outputs] outputs"
    }
    set path [lmap part $parts {verilog_name $part}]
    lappend references "dut.[join $path .].[get_property [lindex $outputs 0] lib_pin_name]"
  }
  return $references
}

# The cell driving a net, through any buffers or inverters in the way.
proc driver_through_buffers {net} {
  while 1 {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "[get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      return $driver
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# compile and run a bench; the run's output is returned
proc simulate {work top files plusargs} {
  global time_limit
  require_tools iverilog vvp timeout
  if {[catch {exec timeout $time_limit iverilog -g2012 -o $work/sim.vvp -s $top {*}$files 2>@1} compile_log]} {
    puts [join [lrange [lsearch -all -inline -not [split $compile_log \n] {*sorry: ifnone*}] 0 19] \n]
    error "iverilog failed"
  }
  if {[catch {exec timeout $time_limit vvp -n $work/sim.vvp {*}$plusargs 2>@1} result]} {
    puts $result
    error "simulation failed or ran past $time_limit s"
  }
  return $result
}

# A register that has lost its reset: its D input is cut from its logic and
# fed from its own output through an inverter, so it keeps whatever it holds.
# The flops of the kit have an inverted output, so the loop holds its value.
proc cut_register_reset {port} {
  set driver [driver_through_buffers [get_nets $port]]
  set register [get_cells -of_objects $driver]
  set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
  if {[llength $data] != 1} {
    error "$port is driven by [get_full_name $register], which is no flop"
  }
  set output [get_nets -of_objects $driver]
  disconnect_pin [get_nets -of_objects $data] $data
  make_net reset_cut_loop
  make_instance reset_cut_inverter [lindex [get_lib_cells */INVx1_ASAP7_75t_R] 0]
  connect_pin $output reset_cut_inverter/A
  connect_pin reset_cut_loop reset_cut_inverter/Y
  connect_pin reset_cut_loop $data
  puts "reset cut: [get_full_name $register] ([get_property $register ref_name]), which drives $port, holds its own state"
}

# The cluster's netlist with each tile's netlist below it, the cluster's
# parasitics and each tile's by its instance path, at one corner. The
# folders are sign-off's outputs of each level, whose parasitics are named
# by the kit's corners. Returns the tile instances.
proc read_flat_cluster {corner tile_out cluster_out} {
  global vt_list corner_tag
  set spef parasitics/$corner_tag($corner).spef
  require_files $tile_out/layout/final.v $cluster_out/layout/final.v $tile_out/$spef $cluster_out/$spef
  foreach lib [liberty_files $corner $vt_list] {
    read_liberty $lib
  }
  read_verilog $cluster_out/layout/final.v
  read_verilog $tile_out/layout/final.v
  if {![link_design cluster]} {
    error "cluster does not link"
  }
  read_spef $cluster_out/$spef
  set tiles [lmap cell [get_cells -filter "ref_name == tile" *] {get_full_name $cell}]
  if {[llength $tiles] != 8} {
    error "[llength $tiles] tile instances, 8 expected"
  }
  foreach tile $tiles {
    if {[llength [get_cells $tile/*]] == 0} {
      error "$tile has no cells: the tile's netlist was not read"
    }
  }
  foreach tile $tiles {
    read_spef -path $tile $tile_out/$spef
  }
  return $tiles
}

# Runs this script again in sessions of its own, three at a time with one
# thread each. Each session is a dictionary of environment variables and a
# log file; the logs' contents are returned in order.
proc run_sessions {script sessions} {
  global time_limit
  set texts {}
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 2] {
      set log [dict get $session log]
      set variables [lmap {key value} [dict remove $session log] {string cat $key = $value}]
      lappend running [list $log [open "|sh -c {env $variables timeout $time_limit sta -no_init -no_splash -threads 1 -exit $script > $log 2>&1; echo \$?}"]]
    }
    set sessions [lrange $sessions 3 end]
    foreach entry $running {
      lassign $entry log channel
      read $channel
      close $channel
      set channel [open $log]
      lappend texts [read $channel]
      close $channel
    }
  }
  return $texts
}
