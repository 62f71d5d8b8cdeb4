source tests/check_common.tcl
set name flat_timing

set tile_out [env_or TILE_OUT build/signoff/tile]
set cluster_out [env_or CLUSTER_OUT build/signoff/cluster]
set work [env_or WORK build/checks/$name]
set configuration signoff/cluster.toml
set corners {slow fast}
set parallel 2

# The modes and their SDC files as sign-off reads them from the cluster's
# configuration: {name {sdc...}} in file order.
proc signoff_modes {file} {
  require_files $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set modes {}
  set table ""
  lappend lines {[[end]]}
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      if {$table eq {[[mode]]}} {
        if {$mode eq "" || ![llength $files]} {
          error "a \[\[mode\]\] entry of $file has no name or no SDC"
        }
        dict set modes $mode $files
      }
      set table [string trim $line]
      set mode ""
      set files {}
    } elseif {$table eq {[[mode]]} && [regexp {^\s*name\s*=\s*"([^"]+)"\s*$} $line -> value]} {
      set mode $value
    } elseif {$table eq {[[mode]]} && [regexp {^\s*sdc\s*=} $line]} {
      if {![regexp {^\s*sdc\s*=\s*\[((?:\s*"[^"]+"\s*,?)+)\]\s*$} $line -> list]} {
        error "unparsed SDC list in $file: $line"
      }
      set files [lmap quoted [regexp -all -inline {"[^"]+"} $list] {string trim $quoted \"}]
    }
  }
  if {![dict size $modes]} {
    error "$file has no \[\[mode\]\] entry"
  }
  return $modes
}

# the level a pin belongs to: a tile instance, or the top
proc level {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::tile_set $first]} {
    return $first
  }
  return top
}

# The worst path of one side: slack, startpoint, endpoint and the levels it
# passes through in order, such as top>u_tile_r0c0.
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no $side path"
  }
  set end [lindex $ends 0]
  set levels {}
  foreach point [get_property $end points] {
    set level [level [get_property $point pin]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [join $levels >]]
}

# Every driver must carry parasitics. A driver with no load has no wire to
# extract (the tree builder's dummy loads, unread inputs), so those are
# counted apart. Returns the lists {unannotated floating partly-annotated}.
proc annotation {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> unannotated listed partial partly]} {
    error "no annotation counts in: [string range $text 0 200]"
  }
  # drivers stand one space in, and a partly annotated driver's loads without parasitics two
  set listed [lmap line [lsearch -all -inline -regexp [split $listed \n] {^ \S}] {string trim $line}]
  set partly [lmap line [lsearch -all -inline -regexp [split $partly \n] {^ \S}] {string trim $line}]
  if {[llength $listed] != $unannotated || [llength $partly] != $partial} {
    error "[llength $listed] unannotated and [llength $partly] partly annotated drivers listed, $unannotated and $partial counted"
  }
  set missing {}
  set floating {}
  foreach label $listed {
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} {
      set pin [sta::get_port_pin_error pin $label]
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend missing $label
    } else {
      lappend floating $label
    }
  }
  return [list $missing $floating $partly]
}

# One session a mode and corner: the cluster's netlist with each tile's below
# it, the top's parasitics, each tile's under its instance path, and the
# cluster's constraints as its sign-off run applied them.
proc session {mode corner} {
  global tile_out cluster_out vt_list corner_tag
  set tag $corner_tag($corner)

  # Sign-off's copies of the sequential libraries let a clock gate pass the
  # clock with ENA or SE held at 1; the kit's own leave its registers untimed.
  foreach lib [liberty_files $corner $vt_list] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $cluster_out/liberty[file normalize $lib]
      require_files $lib
    }
    read_liberty $lib
  }
  require_files $cluster_out/layout/final.v $tile_out/layout/final.v
  read_verilog $cluster_out/layout/final.v
  read_verilog $tile_out/layout/final.v
  if {![link_design cluster]} {
    error "cluster does not link"
  }
  set tiles [lmap cell [get_cells -filter "ref_name == tile" *] {get_full_name $cell}]
  if {[llength $tiles] != 8} {
    error "[llength $tiles] tile instances, 8 expected"
  }
  set ::tile_set {}
  foreach tile $tiles {
    if {[llength [get_cells $tile/*]] == 0} {
      error "$tile has no cells: the tile's netlist was not read"
    }
    dict set ::tile_set $tile 1
  }

  # parasitics by instance path, the top's under the empty path
  set parasitics [dict create {} $cluster_out/parasitics/$tag.spef]
  foreach tile $tiles {
    dict set parasitics $tile $tile_out/parasitics/$tag.spef
  }
  set amendments {}
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    require_files $::env(CASE)
    source $::env(CASE)
  }
  dict for {path spef} $parasitics {
    require_files $spef
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  lassign [annotation] missing floating partly

  # Constraints as sign-off applied them to the cluster in this mode and corner,
  # read from its run. The flow's SDC would measure the port budgets' mean
  # arrival here over the tiles' registers as well, which sign-off leaves out
  # of the top's mean, and would refer the boundary ports 28 ps earlier.
  set effective $cluster_out/timing/$mode/$tag/effective.sdc
  require_files $effective
  set ::clock_tree_built 1
  set_cmd_units -time ns -capacitance fF
  read_sdc $effective
  set_cmd_units -time ps -capacitance fF
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set period [get_property [get_clocks clk] period]
  if {$period < 100} {
    error "clk has a period of $period ps after $effective: its time unit was misread"
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach amendment $amendments {
    uplevel #0 $amendment
  }

  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  lassign [worst_path max] setup setup_from setup_to setup_levels
  lassign [worst_path min] hold hold_from hold_to hold_levels
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  foreach label [lrange $missing 0 19] {
    puts "UNANNOTATED $label"
  }
  foreach label [lrange $partly 0 19] {
    puts "PARTLY ANNOTATED $label"
  }
  puts "FLOATING [llength $floating] drivers without a load, such as [lrange $floating 0 4]"
  puts [format "WORST %s %s setup %.1f %s %s %s" $mode $corner $setup $setup_from $setup_to $setup_levels]
  puts [format "WORST %s %s hold %.1f %s %s %s" $mode $corner $hold $hold_from $hold_to $hold_levels]
  puts [format "FLAT %s %s setup %.1f tns %.1f hold %.1f unannotated %d partial %d floating %d" \
    $mode $corner $setup $total $hold [llength $missing] [llength $partly] [llength $floating]]
}

if {[info exists ::env(MODE)]} {
  run_check $name {
    session $::env(MODE) $::env(CORNER)
  }
  exit 0
}

# Sessions run in this script again, two at a time with one thread each; the
# logs' contents are returned in order.
proc run_parallel {sessions} {
  global time_limit parallel
  set texts {}
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 [expr {$parallel - 1}]] {
      lassign $session mode corner log
      lappend running [list $log [open "|sh -c {env MODE=$mode CORNER=$corner timeout $time_limit sta -no_init -no_splash -threads 1 -exit tests/flat_timing.tcl > $log 2>&1; echo \$?}"]]
    }
    set sessions [lrange $sessions $parallel end]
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

run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file mkdir $work
  set modes [dict keys [signoff_modes $configuration]]
  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $mode $corner $work/${mode}_$corner.log]
    }
  }
  set results {}
  foreach session $sessions text [run_parallel $sessions] {
    lassign $session mode corner log
    if {![regexp -line {^FLAT \S+ \S+ setup (\S+) tns (\S+) hold (\S+) unannotated (\d+) partial (\d+) floating (\d+)$} $text -> setup total hold unannotated partial floating]
        || ![regexp -line {^WORST \S+ \S+ setup \S+ (.*)$} $text -> setup_path]
        || ![regexp -line {^WORST \S+ \S+ hold \S+ (.*)$} $text -> hold_path]} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "session $mode $corner gave no result, see $log"
    }
    dict set results $mode $corner [list $setup $total $hold $unannotated $partial $floating $setup_path $hold_path]
  }

  # setup and hold at both corners must be met, and every loaded driver annotated
  set problems {}
  set figures {}
  puts [format "%-6s %-5s %9s %9s %9s %11s %8s %8s" mode corner setup_ps tns_ps hold_ps unannotated partial floating]
  foreach mode $modes {
    foreach corner $corners {
      lassign [dict get $results $mode $corner] setup total hold unannotated partial floating
      puts [format "%-6s %-5s %9.1f %9.1f %9.1f %11d %8d %8d" $mode $corner $setup $total $hold $unannotated $partial $floating]
      if {$setup < 0} {
        lappend problems "setup $setup ps in $mode at $corner"
      }
      if {$hold < 0} {
        lappend problems "hold $hold ps in $mode at $corner"
      }
      if {$unannotated > 0 || $partial > 0} {
        lappend problems "$unannotated unannotated and $partial partly annotated drivers in $mode at $corner"
      }
      lappend figures [format "%s/%s:%.1f/%.1f/%.1f" $mode $corner $setup $total $hold]
    }
  }
  puts "worst paths: slack startpoint endpoint levels"
  foreach mode $modes {
    foreach corner $corners {
      lassign [dict get $results $mode $corner] setup total hold unannotated partial floating setup_path hold_path
      puts [format "%-6s %-5s setup %7.1f %s" $mode $corner $setup $setup_path]
      puts [format "%-6s %-5s hold  %7.1f %s" $mode $corner $hold $hold_path]
    }
  }
  summary $name [expr {[llength $problems] == 0}] "setup/tns/hold_ps [join $figures { }]" [join $problems {, }]
  if {[llength $problems]} {
    exit 1
  }
}
