source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set_thread_count $::env(THREADS)
file mkdir $views

set macro_lefs {}
if {$design eq "cluster"} {
  set macro_lefs [list $tile_lef]
}
foreach lef [concat [lef_files $vt_list] $macro_lefs] {
  read_lef $lef
}

# abstract and netlist, without taps, fill and decap
if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach vt $vt_list {
    lappend physical {*}[lmap name {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat ${name}_ASAP7_75t_ [vt_tag $vt]}]
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: $design lef and netlist"
  exit
}

# One corner in each session, or every model would take the slow
# clock-to-output. The cluster reads each tile by its own pair of models.
set mode $::env(MODE)
set start [clock seconds]
foreach lib [liberty_files $view $vt_list] {
  read_liberty $lib
}
if {$design eq "cluster"} {
  read_liberty -max $tile_liberty($view,late)
  read_liberty -min $tile_liberty($view,early)
}
read_db $build/$stage.odb

# The mode's constraints without set_driving_cell and set_load, which the
# model would count into every arc: the load of 10 fF came out twice in each
# clock-to-output table (25 ps at SS). The user of the model gives its own.
if {$design eq "cluster"} {
  set source [open flow/cluster/cluster.sdc]
  set prefix "set cluster_mode $mode\n"
} else {
  set source [open flow/$design/$mode.sdc]
  set prefix ""
}
set model_sdc $views/${design}_${view}_$mode.sdc
set target [open $model_sdc w]
puts -nonewline $target $prefix
foreach line [split [read $source] \n] {
  if {![regexp {^(set_driving_cell|set_load)\M} [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# The final views read the extracted parasitics and the built tree, as sign-off
# does. Views of the placed block, which let the cluster be placed before the
# tile is routed, have ideal clocks and placement parasitics.
if {$stage eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $model_sdc
} else {
  read_sdc $model_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The shift model gives the arcs of the test ports, which func holds still
# or false-paths. Its test controls are left free, so that scan_en and
# test_mode get arcs of their own.
set test_ports [get_ports {scan_in* scan_out* scan_en test_mode}]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set model $views/${design}_${view}_$mode.lib.model
write_timing_model -library_name ${design}_${view}_$mode $model

# The model writer leaves out the derates, so its setup and hold arcs carry no
# on-chip variation (s_out_ready[2] had 269.7 ps of setup at SS, the tile's
# own timing 301.5). Each input's arcs are moved by the change that the 5%
# derates make to its worst internal path: data from the pin to the register
# against the capturing clock's arrival.
proc internal_margin {pin side} {
  set paths [find_timing_paths -from $pin -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  # the required time less the data's delay inside the block
  expr {$side eq "max" ? $start + $slack : $start - $slack}
}

# the ports whose arcs this mode gives
set test_names [lmap port $test_ports {get_full_name $port}]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  if {($mode eq "shift") == ($name in $test_names)} {
    lappend ports $port
  }
}
set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]

# Paths from a port launch outside the block, so no clock path is common to
# both ends and none is credited back.
set ::sta_crpr_enabled 0
foreach port $inputs {
  set margin(max,ocv,[get_full_name $port]) [internal_margin $port max]
  set margin(min,ocv,[get_full_name $port]) [internal_margin $port min]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set shift [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  set margin(max,plain,$name) [internal_margin $port max]
  set margin(min,plain,$name) [internal_margin $port min]
  if {$margin(max,ocv,$name) ne "" && $margin(max,plain,$name) ne ""} {
    dict set shift $name setup_rising [expr {$margin(max,plain,$name) - $margin(max,ocv,$name)}]
  }
  if {$margin(min,ocv,$name) ne "" && $margin(min,plain,$name) ne ""} {
    dict set shift $name hold_rising [expr {$margin(min,ocv,$name) - $margin(min,plain,$name)}]
  }
}

# Output tables at the pin. The writer follows the driving cell's own table
# as load is added and leaves out the wire from that cell to the pin, so the
# tile's scan_out[0] read 3.5 ps early and its slew 44.8 against 74.1 ps at
# 10 fF. Each delay arc is timed at the port instead, with each load of the
# table on every output, and its delay and slew tables are those figures,
# indexed by the pin's own capacitance plus the load. The late model takes
# the latest path and the early model the earliest, both without derates,
# since a top applies its own 5% to a model's delay arcs as to any cell's. A
# clock-to-output arc is timed on paths that start at a register, a
# combinational arc on paths from its input. An arc with no minimum path,
# where a bound of set_max_delay alone constrains the output, has its late
# tables in the early model too.
proc model_arcs {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set related ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type] && $type in {rising_edge combinational}} {
      lappend arcs [list $pin $related $type]
    }
  }
  close $channel
  return $arcs
}

# {arrival slew} at the port on the arc's path of one side and output edge
proc arc_timing {pin related type side edge} {
  if {$type eq "combinational"} {
    set paths [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $pin] -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $side -group_path_count 20 -endpoint_path_count 20]
    set paths [lmap path $paths {expr {[string match */* [get_full_name [get_property $path startpoint]]] ? $path : [continue]}}]
  }
  if {![llength $paths]} {
    return ""
  }
  # a combinational arc counts from its input, whose port delay is left out
  set points [get_property [lindex $paths 0] points]
  set arrival [get_property [lindex $points end] arrival]
  if {$type eq "combinational"} {
    set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
  }
  list $arrival [get_property [get_property [lindex $points end] pin] slew_${side}_$edge]
}

set output_loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set output_names [lmap port $outputs {get_full_name $port}]
set arcs [lmap arc [model_arcs $model] {expr {[lindex $arc 0] in $output_names ? $arc : [continue]}}]
set timed [dict create]
foreach load $output_loads {
  # A load set after a timing update is timed as if it were not there until
  # the parasitics are read again.
  if {$load > 0 && [llength $outputs]} {
    set_load $load $outputs
    if {$stage eq "final"} {
      read_spef $build/final.spef
    } else {
      estimate_parasitics -placement
    }
  }
  foreach arc $arcs {
    lassign $arc pin related type
    foreach side {max min} {
      foreach edge {rise fall} {
        dict lappend timed [list $pin $related $side $edge] [arc_timing $pin $related $type $side $edge]
      }
    }
  }
}

# tables by pin, arc and model
set tables [dict create]
set kept {}
set untimed {}
set early_less_late {}
foreach arc $arcs {
  lassign $arc pin related type
  foreach edge {rise fall} {
    set late [dict get $timed [list $pin $related max $edge]]
    set early [dict get $timed [list $pin $related min $edge]]
    if {"" in $late} {
      lappend untimed "$related->$pin"
      continue
    }
    if {"" in $early} {
      lappend kept "$related->$pin"
      set early $late
    } else {
      lappend early_less_late [expr {[lindex $early 0 0] - [lindex $late 0 0]}]
    }
    foreach side {late early} {
      dict set tables $pin $related $side cell_$edge [lmap point [set $side] {lindex $point 0}]
      dict set tables $pin $related $side ${edge}_transition [lmap point [set $side] {lindex $point 1}]
    }
  }
}
if {[llength $kept]} {
  puts "views: late arc kept as early, no minimum path: [lsort -unique $kept]"
}
if {[llength $untimed]} {
  puts "views: writer's tables kept, no path at the pin: [lsort -unique $untimed]"
}

# Delay of a table at a capacitance, linear between its points and beyond
# its ends.
proc table_value {index values capacitance} {
  set last [expr {[llength $index] - 1}]
  set upper 1
  while {$upper < $last && [lindex $index $upper] < $capacitance} {
    incr upper
  }
  set x0 [lindex $index $upper-1]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  expr {$y0 + ($y1 - $y0) * ($capacitance - $x0) / ($x1 - $x0)}
}

# Rewrites a model's text: the library's name and comment, the value lines
# of the check arcs that the shifts name, and the index and value lines of
# each delay and slew table timed at the pin for the model's side. The
# change of each late delay table at the budget's 10 fF is kept for the log.
proc rewrite {text library comment side} {
  global shift tables output_loads
  set pin ""
  set capacitance 0
  set related ""
  set type ""
  set table ""
  set index {}
  set lines {}
  set moved 0
  set retimed 0
  set changes {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment : \"$comment\";"
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([\w ]*\) \{} $line -> table]} {
    } elseif {[dict exists $tables $pin $related $side $table]} {
      regexp {^(\s*)} $line -> indent
      if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> written]} {
        set index [lmap load $output_loads {format %.5f [expr {$capacitance + $load}]}]
        set written_index [split [string map {" " ""} $written] ,]
        set line "${indent}index_1(\"[join $index {,  }]\");"
      } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> written]} {
        set values [lmap value [dict get $tables $pin $related $side $table] {format %.5f $value}]
        set line "${indent}values(\"[join $values ,]\");"
        if {[string match cell_* $table]} {
          set budget [expr {$capacitance + 10}]
          lappend changes [expr {[table_value $index $values $budget] - [table_value $written_index [split $written ,] $budget]}]
        }
        incr retimed
      }
    } elseif {[regexp {^\s*values\(} $line] && $type in {setup_rising hold_rising} && [dict exists $shift $pin $type]} {
      set amount [dict get $shift $pin $type]
      set moved_line ""
      set last 0
      foreach range [regexp -all -indices -inline {\-?[0-9]+\.?[0-9]*(?:e[-+]?[0-9]+)?} $line] {
        lassign $range first end
        append moved_line [string range $line $last [expr {$first - 1}]]
        append moved_line [format %.5f [expr {[string range $line $first $end] + $amount}]]
        set last [expr {$end + 1}]
      }
      set line "$moved_line[string range $line $last end]"
      incr moved
    }
    lappend lines $line
  }
  list [join $lines \n]\n $moved $retimed $changes
}

set channel [open $model]
set text [read $channel]
close $channel
foreach side {late early} {
  set comment "generated by flow/lib/views.tcl with write_timing_model, $side arcs of $mode at $view"
  lassign [rewrite $text ${design}_${view}_$side $comment $side] result moved($side) retimed($side) changes($side)
  set channel [open $views/${design}_${view}_${mode}_$side.lib w]
  puts -nonewline $channel $result
  close $channel
}
# the range of each kind of change, for the log
proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set values [lsort -real $values]
  format "%d, %.1f to %.1f ps" [llength $values] [lindex $values 0] [lindex $values end]
}
set amounts [dict create setup_rising {} hold_rising {}]
dict for {pin entries} $shift {
  dict for {key amount} $entries {
    dict lappend amounts $key $amount
  }
}
set check_count [expr {[llength [dict get $amounts setup_rising]] + [llength [dict get $amounts hold_rising]]}]
puts "views: $design $view $mode shifts, setup [spread [dict get $amounts setup_rising]], hold [spread [dict get $amounts hold_rising]], early less late delay [spread $early_less_late]"
puts "views: $design $view $mode late delay at 10 fF less the writer's, [spread $changes(late)]"
if {[llength $inputs] && $moved(late) == 0} {
  error "views: no check arc of $model was moved"
}
if {[llength $outputs] && ($retimed(late) == 0 || $retimed(early) != $retimed(late))} {
  error "views: $retimed(late) late and $retimed(early) early output tables of $model timed at the pin"
}
puts "views: $design $view $mode, $check_count check arcs moved by the derates, $retimed(late) delay and slew tables in each model timed at the pin at [llength $output_loads] loads, [expr {[clock seconds] - $start}] s"

# The shift session ends by giving the func models the test ports' pins of
# its own, so that each corner has one late and one early model.
proc pin_blocks {text} {
  set lines [split $text \n]
  set blocks [dict create]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^\s*pin\("?([^")]+)"?\)\s*\{} [lindex $lines $index] -> pin]} continue
    set depth 0
    for {set end $index} {$end < [llength $lines]} {incr end} {
      set line [lindex $lines $end]
      incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      if {$depth == 0} break
    }
    dict set blocks $pin [list $index $end]
    set index $end
  }
  list $lines $blocks
}

if {$mode eq "shift"} {
  foreach side {late early} {
    set channel [open $views/${design}_${view}_func_$side.lib]
    lassign [pin_blocks [read $channel]] func_lines func_blocks
    close $channel
    set channel [open $views/${design}_${view}_shift_$side.lib]
    lassign [pin_blocks [read $channel]] shift_lines shift_blocks
    close $channel
    set replaced 0
    set order {}
    foreach pin $test_names {
      if {![dict exists $func_blocks $pin] || ![dict exists $shift_blocks $pin]} {
        error "views: pin $pin missing from a $side model at $view"
      }
      lappend order [list {*}[dict get $func_blocks $pin] $pin]
    }
    # from the end of the file, so that earlier blocks keep their lines
    foreach entry [lsort -integer -decreasing -index 0 $order] {
      lassign $entry first last pin
      lassign [dict get $shift_blocks $pin] shift_first shift_last
      set func_lines [lreplace $func_lines $first $last {*}[lrange $shift_lines $shift_first $shift_last]]
      incr replaced
    }
    set text [join $func_lines \n]
    regsub -line {^(\s*comment : ").*(";)$} $text "\\1generated by flow/lib/views.tcl with write_timing_model, $side arcs of func with the test ports' arcs of shift, at $view\\2" text
    set channel [open $views/${design}_${view}_$side.lib w]
    puts -nonewline $channel $text
    close $channel
  }
  puts "views: $design $view, $replaced test port pins taken from shift into ${design}_${view}_late.lib and ${design}_${view}_early.lib"
}
