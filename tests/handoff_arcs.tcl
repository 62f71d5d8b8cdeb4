source tests/handoff_common.tcl
set name handoff_arcs
set work [env_or WORK build/checks/$name]

# Named boundary paths of each level with the clock and the mode each is
# timed in. At the cluster: channel inputs to the edge stages' registers,
# registers to channel outputs, APB both ways, and one scan chain on each
# clock. At the tile: channel and ring inputs to registers, registers to
# channel and ring outputs, and one scan chain.
set paths(cluster) {
  ch_n_in_data[0]    input  clk  func
  ch_e_in_valid[3]   input  clk  func
  ch_w_out_ready[5]  input  clk  func
  ch_s_out_data[17]  output clk  func
  ch_n_in_ready[15]  output clk  func
  ch_e_out_valid[2]  output clk  func
  apb_pwdata[7]      input  pclk func
  apb_psel           input  pclk func
  apb_prdata[3]      output pclk func
  apb_pready         output pclk func
  scan_in[32]        input  clk  shift
  scan_out[32]       output clk  shift
  scan_in[39]        input  pclk shift
  scan_out[39]       output pclk shift
}
set paths(tile) {
  n_in_data[0]       input  clk  func
  e_in_valid[1]      input  clk  func
  w_out_ready[2]     input  clk  func
  cfg_in_data[0]     input  clk  func
  s_out_data[5]      output clk  func
  w_in_ready[2]      output clk  func
  e_out_valid[3]     output clk  func
  cfg_out_data[0]    output clk  func
  scan_in[0]         input  clk  shift
  scan_out[0]        output clk  shift
}
set levels [env_or LEVELS {cluster tile}]
# Largest difference between a model arc and the extracted timing, in ps.
# The scan outputs, each driven over a long wire from a chain's last flop,
# read up to 3.8 ps earlier in the models than extracted; the functional
# ports 1.4 ps at most.
set tolerance 4.0
# load on each output, as the port budgets assume, in fF
set output_load 10

# The level's constraints of one mode as handed off, those whole commands
# whose name matches keep, in a file of the session's own.
proc kept_constraints {level mode keep target} {
  global handoff
  set file $handoff/$level/${level}_$mode.sdc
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
# the late and early clock-to-output times at an output, all counted from the
# clock pin. Inputs are figured with the session's derates, since the
# models' check arcs carry them; outputs without any, since a reader applies
# its own to the models' delay arcs. Loads are set before the first timing
# update, since a later one is timed wrongly until the parasitics are read
# again.
proc report_figures {paths} {
  global output_load
  foreach {port direction clock mode} $paths {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $output_load [get_ports $port]
    }
  }
  foreach figured {input output} {
    if {$figured eq "output"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    foreach {port direction clock mode} $paths {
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

# Session model: a level's pair of timing models at one corner, as a top
# would read them once its clocks are built, the late one for maximum paths
# and the early one for minimum paths. With ideal clocks, OpenSTA moves each
# check by the model's own clock tree delay.
proc session_model {level corner} {
  global netlist liberty work paths
  require_files $liberty($level,$corner,late) $liberty($level,$corner,early)
  read_liberty -max $liberty($level,$corner,late)
  read_liberty -min $liberty($level,$corner,early)
  set wrapper $work/${level}_wrapper_$corner.v
  write_wrapper $netlist($level) $level handoff_top $wrapper
  read_verilog $wrapper
  link_design handoff_top
  read_sdc [kept_constraints $level func {^(create_clock|set_propagated_clock)} $work/${level}_model_$corner.sdc]
  report_figures $paths($level)
}

# Session extracted: a level's netlist and extracted parasitics at one
# corner, the cluster's tiles by their pair of models, with the constraints
# of the mode that the ports' arcs were written from: func for the
# functional ports, shift for the scan chain. Port
# delays, drivers and loads give way to those of the figures.
proc session_extracted {level corner mode} {
  global netlist liberty spef vt_list work paths
  require_files $netlist($level) $spef($level)
  foreach file [liberty_files $corner $vt_list] {
    read_liberty $file
  }
  if {$level eq "cluster"} {
    require_files $liberty(tile,$corner,late) $liberty(tile,$corner,early)
    read_liberty -max $liberty(tile,$corner,late)
    read_liberty -min $liberty(tile,$corner,early)
  }
  read_verilog $netlist($level)
  link_design $level
  read_spef $spef($level)
  read_sdc [kept_constraints $level $mode {^(?!set_input_delay|set_output_delay|set_clock_uncertainty|set_load|set_driving_cell)} $work/${level}_extracted_${mode}_$corner.sdc]
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so the test controls are left free here, as the shift models are written
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  report_figures [concat {*}[lmap {port direction clock path_mode} $paths($level) {
    if {$path_mode ne $mode} continue
    list $port $direction $clock $path_mode
  }]]
}

if {[info exists ::env(SESSION)]} {
  run_check $name {
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      require_files $::env(CASE)
      source $::env(CASE)
    }
    if {$::env(SESSION) eq "model"} {
      session_model $::env(LEVEL) $::env(CORNER)
    } else {
      session_extracted $::env(LEVEL) $::env(CORNER) $::env(MODE)
    }
  }
  exit 0
}

# a case is read here too, since it may name the levels
run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file delete -force $work
  file mkdir $work
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    require_files $::env(CASE)
    source $::env(CASE)
  }
  set sessions {}
  set names {}
  foreach level $levels {
    foreach corner $corners {
      foreach {session mode} {model func extracted func extracted shift} {
        set log $work/${level}_${session}_${mode}_$corner.log
        set entry [dict create SESSION $session MODE $mode LEVEL $level CORNER $corner WORK $work HANDOFF $handoff tool sta log $log]
        if {[info exists ::env(CASE)]} {
          dict set entry CASE $::env(CASE)
        }
        lappend sessions $entry
        lappend names [list $level $session $mode $corner $log]
      }
    }
  }
  set figures {}
  foreach entry $names text [run_sessions_of tests/handoff_arcs.tcl $sessions] {
    lassign $entry level session mode corner log
    set found [regexp -all -inline -line {^FIGURE (\S+) (max|min) (\S+)$} $text]
    set expected 0
    foreach {port direction clock path_mode} $paths($level) {
      if {$session eq "model" || $path_mode eq $mode} {
        incr expected 2
      }
    }
    if {[llength $found] / 4 != $expected} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "$level session $session in $mode at $corner gave [expr {[llength $found] / 4}] figures, $expected expected, see $log"
    }
    foreach {line port side value} $found {
      dict set figures $level $corner $port $side $session $value
    }
  }

  # The figure each side gives: setup and hold at an input, the late and the
  # early clock-to-output at an output, the early one from the early model.
  array set figure_name {input,max setup input,min hold output,max late output,min early}
  set problems {}
  set worst {}
  puts [format "  %-8s %-6s %-18s %-6s %10s %10s %8s" level corner port figure model extracted delta]
  foreach level $levels {
    foreach corner $corners {
      set corner_worst 0.0
      foreach {port direction clock mode} $paths($level) {
        foreach side {max min} {
          set model [dict get $figures $level $corner $port $side model]
          set extracted [dict get $figures $level $corner $port $side extracted]
          set delta [expr {$model - $extracted}]
          set label $figure_name($direction,$side)
          puts [format "  %-8s %-6s %-18s %-6s %10.2f %10.2f %8.2f" $level $corner_file($corner) $port $label $model $extracted $delta]
          set corner_worst [expr {max($corner_worst, abs($delta))}]
          if {abs($delta) > $tolerance} {
            lappend problems [format "%s %s %s %s: model %.2f ps, extracted %.2f ps" $level $corner_file($corner) $port $label $model $extracted]
          }
        }
      }
      lappend worst [format "%s/%s:%.2f" $level $corner_file($corner) $corner_worst]
    }
  }
  foreach problem $problems {
    puts "  $problem"
  }
  set ports [expr {[tcl::mathop::+ {*}[lmap level $levels {llength $paths($level)}]] / 4}]
  summary $name [expr {[llength $problems] == 0}] \
    "worst_delta_ps [join $worst { }] over $ports ports, tolerance $tolerance" \
    "[llength $problems] figures beyond $tolerance ps"
  if {[llength $problems]} {
    exit 1
  }
}
