source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set_thread_count $::env(THREADS)
file mkdir $build/views
foreach lef [lef_files $vt_list] {
  read_lef $lef
}

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  set physical {}
  foreach vt $vt_list {
    lappend physical {*}[lmap name {TAPCELL FILLER FILLERxp5} {string cat ${name}_ASAP7_75t_ [vt_tag $vt]}]
  }
  write_verilog -remove_cells $physical $build/views/$design.v
  exit
}

# one corner in each session, or every view would take the slow clock-to-output
foreach lib [liberty_files $view $vt_list] {
  read_liberty $lib
}
read_db $build/$stage.odb

# The functional constraints without set_driving_cell and set_load, which
# the model would count into every arc; the user of the model gives its own.
set source [open flow/$design/func.sdc]
set model_sdc $build/views/${design}_$view.sdc
set target [open $model_sdc w]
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib.model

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
  # the required time less the data's delay inside the tile
  expr {$side eq "max" ? $start + $slack : $start - $slack}
}

# Paths from a port launch outside the tile, so no clock path is common to
# both ends and none is credited back.
set ::sta_crpr_enabled 0
set inputs [get_ports -filter "direction == input" *]
set inputs [lmap port $inputs {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
foreach port $inputs {
  set margin(max,ocv,[get_full_name $port]) [internal_margin $port max]
  set margin(min,ocv,[get_full_name $port]) [internal_margin $port min]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $inputs {
  set name [get_full_name $port]
  set margin(max,plain,$name) [internal_margin $port max]
  set margin(min,plain,$name) [internal_margin $port min]
  if {$margin(max,ocv,$name) ne "" && $margin(max,plain,$name) ne ""} {
    set shift(setup_rising,$name) [expr {$margin(max,plain,$name) - $margin(max,ocv,$name)}]
  }
  if {$margin(min,ocv,$name) ne "" && $margin(min,plain,$name) ne ""} {
    set shift(hold_rising,$name) [expr {$margin(min,ocv,$name) - $margin(min,plain,$name)}]
  }
}

set source [open $build/views/${design}_$view.lib.model]
set target [open $build/views/${design}_$view.lib w]
set pin ""
set type ""
set moved 0
foreach line [split [string trimright [read $source] \n] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[info exists shift($type,$pin)] && [regexp {^\s*values\(} $line]} {
    set moved_line ""
    set last 0
    foreach range [regexp -all -indices -inline {\-?[0-9]+\.?[0-9]*(?:e[-+]?[0-9]+)?} $line] {
      lassign $range first end
      append moved_line [string range $line $last [expr {$first - 1}]]
      append moved_line [format %.5f [expr {[string range $line $first $end] + $shift($type,$pin)}]]
      set last [expr {$end + 1}]
    }
    set line "$moved_line[string range $line $last end]"
    incr moved
  }
  puts $target $line
}
close $source
close $target
if {$moved == 0} {
  error "views: no check arc of $build/views/${design}_$view.lib.model was moved"
}
puts "views: [array size shift] check arcs moved by the derates, $moved value lines rewritten"
