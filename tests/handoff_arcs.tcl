source tests/handoff_common.tcl
set name handoff_arcs
set work [env_or WORK build/checks/$name]

# Named boundary paths of each level with the clock each is timed on. At the
# cluster: channel inputs to the edge stages' registers, registers to channel
# outputs, and APB both ways. At the tile: channel and ring inputs to
# registers, and registers to channel and ring outputs.
set paths(cluster) {
  ch_n_in_data[0]    input  clk
  ch_e_in_valid[3]   input  clk
  ch_w_out_ready[5]  input  clk
  ch_s_out_data[17]  output clk
  ch_n_in_ready[15]  output clk
  ch_e_out_valid[2]  output clk
  apb_pwdata[7]      input  pclk
  apb_psel           input  pclk
  apb_prdata[3]      output pclk
  apb_pready         output pclk
}
set paths(tile) {
  n_in_data[0]       input  clk
  e_in_valid[1]      input  clk
  w_out_ready[2]     input  clk
  cfg_in_data[0]     input  clk
  s_out_data[5]      output clk
  w_in_ready[2]      output clk
  e_out_valid[3]     output clk
  cfg_out_data[0]    output clk
}
set levels [env_or LEVELS {cluster tile}]
# largest difference between a model arc and the extracted timing, in ps
set tolerance 3.0
# load on each output, as the port budgets assume, in fF
set output_load 10

# The level's functional constraints as handed off, those whole commands
# whose name matches keep, in a file of the session's own.
proc kept_constraints {level keep target} {
  global handoff
  set file $handoff/$level/${level}_func.sdc
  require_files $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command] && ![string match {*\\} $line]} {
      if {[regexp $keep [string trimleft $command]]} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  if {![llength [lsearch -all -inline -glob $commands create_clock*]]} {
    error "$file creates no clock"
  }
  set channel [open $target w]
  puts $channel [join $commands \n]
  close $channel
  return $target
}

# Each named port gets 0 ps of input or output delay on its clock, so that
# the figure is the model's arc: the setup and hold times at an input, and
# the clock-to-output time at an output, both counted from the clock pin.
# With derated_inputs, the inputs are figured with the session's derates;
# otherwise, and at the outputs always, without any. Loads are set before the
# first timing update, since a later one is timed wrongly until the
# parasitics are read again.
proc report_figures {paths {derated_inputs 0}} {
  global output_load
  foreach {port direction clock} $paths {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $output_load [get_ports $port]
    }
  }
  foreach figured {input output} {
    if {$figured eq "output" || !$derated_inputs} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    foreach {port direction clock} $paths {
      if {$direction ne $figured} continue
      set period [get_property [get_clocks $clock] period]
      foreach side {max min} {
        if {$direction eq "input"} {
          set found [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
        } else {
          set found [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
        }
        if {![llength $found]} {
          error "no $side path [expr {$direction eq "input" ? "from" : "to"}] $port"
        }
        set slack [get_property [lindex $found 0] slack]
        switch $direction,$side {
          input,max { set figure [expr {$period - $slack}] }
          input,min { set figure [expr {-$slack}] }
          output,max { set figure [expr {$period - $slack}] }
          output,min { set figure $slack }
        }
        puts [format "FIGURE %s %s %.2f" $port $side $figure]
      }
    }
  }
}

# Session model: a level's timing model at one corner, as a top would use
# it once its clocks are built. With ideal clocks, OpenSTA moves each check
# by the model's own clock tree delay.
proc session_model {level corner} {
  global netlist liberty work paths
  require_files $liberty($level,$corner)
  read_liberty $liberty($level,$corner)
  set wrapper $work/${level}_wrapper_$corner.v
  write_wrapper $netlist($level) $level handoff_top $wrapper
  read_verilog $wrapper
  link_design handoff_top
  read_sdc [kept_constraints $level {^(create_clock|set_propagated_clock)} $work/${level}_model_$corner.sdc]
  report_figures $paths($level)
}

# Session extracted: a level's netlist and extracted parasitics at one
# corner, the cluster's tiles by their model, with the functional
# constraints that the model was written from. write_timing_model leaves the
# derates out of its arcs, and a top applies its own to the clock-to-output
# arcs, so the outputs are figured without them. The tile's views put the
# derates back into their setup and hold arcs, so the tile's inputs are
# figured with them. Port delays, drivers and loads give way to those of the
# figures.
proc session_extracted {level corner} {
  global netlist liberty spef vt_list work paths
  require_files $netlist($level) $spef($level)
  foreach file [liberty_files $corner $vt_list] {
    read_liberty $file
  }
  if {$level eq "cluster"} {
    require_files $liberty(tile,$corner)
    read_liberty $liberty(tile,$corner)
  }
  read_verilog $netlist($level)
  link_design $level
  read_spef $spef($level)
  read_sdc [kept_constraints $level {^(?!set_input_delay|set_output_delay|set_clock_uncertainty|set_load|set_driving_cell)} $work/${level}_extracted_$corner.sdc]
  report_figures $paths($level) [expr {$level eq "tile"}]
}

if {[info exists ::env(SESSION)]} {
  run_check $name {
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      require_files $::env(CASE)
      source $::env(CASE)
    }
    session_$::env(SESSION) $::env(LEVEL) $::env(CORNER)
  }
  exit 0
}

# a case is read here too, since it may name the levels
run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
    require_files $::env(CASE)
    source $::env(CASE)
  }
  file delete -force $work
  file mkdir $work
  set sessions {}
  set names {}
  foreach level $levels {
    foreach corner $corners {
      foreach session {model extracted} {
        set log $work/${level}_${session}_$corner.log
        set entry [dict create SESSION $session LEVEL $level CORNER $corner WORK $work HANDOFF $handoff tool sta log $log]
        if {[info exists ::env(CASE)]} {
          dict set entry CASE $::env(CASE)
        }
        lappend sessions $entry
        lappend names [list $level $session $corner $log]
      }
    }
  }
  set figures {}
  foreach entry $names text [run_sessions_of tests/handoff_arcs.tcl $sessions] {
    lassign $entry level session corner log
    set found [regexp -all -inline -line {^FIGURE (\S+) (max|min) (\S+)$} $text]
    set expected [expr {2 * [llength $paths($level)] / 3}]
    if {[llength $found] / 4 != $expected} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "$level session $session at $corner gave [expr {[llength $found] / 4}] figures, $expected expected, see $log"
    }
    foreach {line port side value} $found {
      dict set figures $level $corner $port $side $session $value
    }
  }

  # The figure each side gives: setup and hold at an input, the late and the
  # early clock-to-output at an output. write_timing_model gives an output
  # one arc, from its latest path, so the early figure is reported and not
  # held to the tolerance: a top must take hold at these outputs from flat
  # timing.
  array set figure_name {input,max setup input,min hold output,max late output,min early}
  set problems {}
  set worst {}
  set early {}
  puts [format "  %-8s %-6s %-18s %-6s %10s %10s %8s" level corner port figure model extracted delta]
  foreach level $levels {
    foreach corner $corners {
      set corner_worst 0.0
      set corner_early 0.0
      foreach {port direction clock} $paths($level) {
        foreach side {max min} {
          set model [dict get $figures $level $corner $port $side model]
          set extracted [dict get $figures $level $corner $port $side extracted]
          set delta [expr {$model - $extracted}]
          set label $figure_name($direction,$side)
          puts [format "  %-8s %-6s %-18s %-6s %10.2f %10.2f %8.2f" $level $corner_file($corner) $port $label $model $extracted $delta]
          if {$label eq "early"} {
            set corner_early [expr {max($corner_early, abs($delta))}]
            continue
          }
          set corner_worst [expr {max($corner_worst, abs($delta))}]
          if {abs($delta) > $tolerance} {
            lappend problems [format "%s %s %s %s: model %.2f ps, extracted %.2f ps" $level $corner_file($corner) $port $label $model $extracted]
          }
        }
      }
      lappend worst [format "%s/%s:%.2f" $level $corner_file($corner) $corner_worst]
      lappend early [format "%s/%s:%.2f" $level $corner_file($corner) $corner_early]
    }
  }
  foreach problem $problems {
    puts "  $problem"
  }
  set ports [expr {[tcl::mathop::+ {*}[lmap level $levels {llength $paths($level)}]] / 3}]
  summary $name [expr {[llength $problems] == 0}] \
    "worst_delta_ps [join $worst { }] over $ports ports, tolerance $tolerance; early_not_modelled_ps [join $early { }]" \
    "[llength $problems] figures beyond $tolerance ps"
  if {[llength $problems]} {
    exit 1
  }
}
