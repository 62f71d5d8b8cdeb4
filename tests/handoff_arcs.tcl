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
# Largest difference between a model's figure and the extracted one, in ps,
# delay and slew apart. On release-1.6.1's databases the worst were 0.58 ps
# of delay and 1.50 ps of slew, both at 30 fF on the tile's s_out_data[5],
# where the tables interpolate between their points at 23 and 46 fF.
set tolerance 1.0
set slew_tolerance 2.0
# Loads on each output in fF: the port budgets' own, at which inputs are
# figured too, and three times it, so that a model right at the budget's
# load alone is seen.
set budget_load 10
set output_loads [list $budget_load 30]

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
# clock pin, with the slew at each output. Inputs are figured with the
# session's derates, since the models' check arcs carry them, and at the
# budget's load alone; outputs without any, since a reader applies its own
# to the models' delay arcs. Each session has one load, set before the first
# timing update, since a later one is timed wrongly until the parasitics are
# read again.
proc report_figures {paths load} {
  global budget_load
  if {$load != $budget_load} {
    set paths [concat {*}[lmap {port direction clock mode} $paths {
      if {$direction ne "output"} continue
      list $port $direction $clock $mode
    }]]
  }
  foreach {port direction clock mode} $paths {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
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
        if {$direction eq "output"} {
          set pin [get_property [lindex [get_property [lindex $found 0] points] end] pin]
          puts [format "SLEW %s %s %.2f %.2f" $port $side [get_property $pin slew_${side}_rise] [get_property $pin slew_${side}_fall]]
        }
      }
    }
  }
}

# Session model: a level's pair of timing models at one corner, as a top
# would read them once its clocks are built, the late one for maximum paths
# and the early one for minimum paths. With ideal clocks, OpenSTA moves each
# check by the model's own clock tree delay.
proc session_model {level corner load} {
  global netlist liberty work paths
  require_files $liberty($level,$corner,late) $liberty($level,$corner,early)
  read_liberty -max $liberty($level,$corner,late)
  read_liberty -min $liberty($level,$corner,early)
  set wrapper $work/${level}_wrapper_${corner}_$load.v
  write_wrapper $netlist($level) $level handoff_top $wrapper
  read_verilog $wrapper
  link_design handoff_top
  read_sdc [kept_constraints $level func {^(create_clock|set_propagated_clock)} $work/${level}_model_${corner}_$load.sdc]
  report_figures $paths($level) $load
}

# Session extracted: a level's netlist and extracted parasitics at one
# corner, the cluster's tiles by their pair of models, with the constraints
# of the mode that the ports' arcs were written from: func for the
# functional ports, shift for the scan chain. Port
# delays, drivers and loads give way to those of the figures.
proc session_extracted {level corner mode load} {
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
  read_sdc [kept_constraints $level $mode {^(?!set_input_delay|set_output_delay|set_clock_uncertainty|set_load|set_driving_cell)} $work/${level}_extracted_${mode}_${corner}_$load.sdc]
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so the test controls are left free here, as the shift models are written
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  report_figures [concat {*}[lmap {port direction clock path_mode} $paths($level) {
    if {$path_mode ne $mode} continue
    list $port $direction $clock $path_mode
  }]] $load
}

if {[info exists ::env(SESSION)]} {
  run_check $name {
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      require_files $::env(CASE)
      source $::env(CASE)
    }
    if {$::env(SESSION) eq "model"} {
      session_model $::env(LEVEL) $::env(CORNER) $::env(LOAD)
    } else {
      session_extracted $::env(LEVEL) $::env(CORNER) $::env(MODE) $::env(LOAD)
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
        foreach load $output_loads {
          set log $work/${level}_${session}_${mode}_${corner}_$load.log
          set entry [dict create SESSION $session MODE $mode LEVEL $level CORNER $corner LOAD $load WORK $work HANDOFF $handoff tool sta log $log]
          if {[info exists ::env(CASE)]} {
            dict set entry CASE $::env(CASE)
          }
          lappend sessions $entry
          lappend names [list $level $session $mode $corner $load $log]
        }
      }
    }
  }
  set figures {}
  foreach entry $names text [run_sessions_of tests/handoff_arcs.tcl $sessions] {
    lassign $entry level session mode corner load log
    set found [regexp -all -inline -line {^FIGURE (\S+) (max|min) (\S+)$} $text]
    set slews [regexp -all -inline -line {^SLEW (\S+) (max|min) (\S+) (\S+)$} $text]
    set expected 0
    set expected_slews 0
    foreach {port direction clock path_mode} $paths($level) {
      if {$session ne "model" && $path_mode ne $mode} continue
      if {$direction eq "output"} {
        incr expected 2
        incr expected_slews 2
      } elseif {$load == $budget_load} {
        incr expected 2
      }
    }
    if {[llength $found] / 4 != $expected || [llength $slews] / 5 != $expected_slews} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "$level session $session in $mode at $corner and $load fF gave [expr {[llength $found] / 4}] figures and [expr {[llength $slews] / 5}] slews, $expected and $expected_slews expected, see $log"
    }
    foreach {line port side value} $found {
      dict set figures $level $corner $port $side $load $session delay $value
    }
    foreach {line port side rise fall} $slews {
      dict set figures $level $corner $port $side $load $session slew [list $rise $fall]
    }
  }

  # The figure each side gives: setup and hold at an input, the late and the
  # early clock-to-output at an output, the early one from the early model,
  # and the slew at an output on the edge that differs the most.
  array set figure_name {input,max setup input,min hold output,max late output,min early}
  set problems {}
  set worst {}
  set worst_slew {}
  puts [format "  %-8s %-6s %-18s %-10s %4s %10s %10s %8s" level corner port figure load model extracted delta]
  foreach level $levels {
    foreach corner $corners {
      foreach load $output_loads {
        set corner_worst($load) 0.0
        set slew_worst($load) 0.0
      }
      foreach {port direction clock mode} $paths($level) {
        foreach side {max min} {
          foreach load $output_loads {
            if {$direction eq "input" && $load != $budget_load} continue
            set label $figure_name($direction,$side)
            set model [dict get $figures $level $corner $port $side $load model delay]
            set extracted [dict get $figures $level $corner $port $side $load extracted delay]
            set rows [list [list $label $model $extracted $tolerance]]
            if {$direction eq "output"} {
              set slews [lmap model_slew [dict get $figures $level $corner $port $side $load model slew] extracted_slew [dict get $figures $level $corner $port $side $load extracted slew] {
                list [expr {abs($model_slew - $extracted_slew)}] $model_slew $extracted_slew
              }]
              lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] difference model_slew extracted_slew
              lappend rows [list ${label}_slew $model_slew $extracted_slew $slew_tolerance]
            }
            foreach row $rows {
              lassign $row label model extracted limit
              set delta [expr {$model - $extracted}]
              puts [format "  %-8s %-6s %-18s %-10s %4g %10.2f %10.2f %8.2f" $level $corner_file($corner) $port $label $load $model $extracted $delta]
              if {[string match *_slew $label]} {
                set slew_worst($load) [expr {max($slew_worst($load), abs($delta))}]
              } else {
                set corner_worst($load) [expr {max($corner_worst($load), abs($delta))}]
              }
              if {abs($delta) > $limit} {
                lappend problems [format "%s %s %s %s at %g fF: model %.2f ps, extracted %.2f ps" $level $corner_file($corner) $port $label $load $model $extracted]
              }
            }
          }
        }
      }
      lappend worst [format "%s/%s:%s" $level $corner_file($corner) [join [lmap load $output_loads {format %.2f $corner_worst($load)}] /]]
      lappend worst_slew [format "%s/%s:%s" $level $corner_file($corner) [join [lmap load $output_loads {format %.2f $slew_worst($load)}] /]]
    }
  }
  foreach problem $problems {
    puts "  $problem"
  }
  set ports [expr {[tcl::mathop::+ {*}[lmap level $levels {llength $paths($level)}]] / 4}]
  summary $name [expr {[llength $problems] == 0}] \
    "worst_delta_ps [join $worst { }] slew_ps [join $worst_slew { }] at [join $output_loads /] fF over $ports ports, tolerance $tolerance, slew $slew_tolerance" \
    "[llength $problems] figures beyond their tolerance"
  if {[llength $problems]} {
    exit 1
  }
}
