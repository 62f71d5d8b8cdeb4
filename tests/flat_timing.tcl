source tests/check_common.tcl
set name flat_timing

set tile_out [env_or TILE_OUT build/signoff/tile]
set cluster_out [env_or CLUSTER_OUT build/signoff/cluster]
set work [env_or WORK build/checks/$name]
set modes {func off shift}
set corners {slow fast}

# one session a mode and corner, with the clocks propagated
proc session {mode corner} {
  global tile_out cluster_out
  read_flat_cluster $corner $tile_out $cluster_out
  set ::clock_tree_built 1
  read_sdc flow/cluster/$mode.sdc
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    require_files $::env(CASE)
    source $::env(CASE)
  }

  sta::with_output_to_variable annotation report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count in: $annotation"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts [format "FLAT %s %s setup %.1f tns %.1f hold %.1f unannotated %d" $mode $corner $setup $total $hold $unannotated]
}

if {[info exists ::env(MODE)]} {
  run_check $name {
    session $::env(MODE) $::env(CORNER)
  }
  exit 0
}

# Sessions run three at a time, each with one thread.
run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file mkdir $work
  set sessions {}
  set names {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [dict create MODE $mode CORNER $corner log $work/${mode}_$corner.log]
      lappend names [list $mode $corner $work/${mode}_$corner.log]
    }
  }
  set results {}
  foreach entry $names text [run_sessions tests/flat_timing.tcl $sessions] {
    lassign $entry mode corner log
    if {![regexp -line {^FLAT \S+ \S+ setup (\S+) tns (\S+) hold (\S+) unannotated (\d+)$} $text -> setup total hold unannotated]} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "session $mode $corner gave no result, see $log"
    }
    dict set results $mode $corner [list $setup $total $hold $unannotated]
  }

  # setup at the slow corner, hold at both; each must be met, and every driver annotated
  set problems {}
  set figures {}
  puts [format "%-6s %-5s %10s %10s %10s %12s" mode corner setup_ps tns_ps hold_ps unannotated]
  foreach mode $modes {
    foreach corner $corners {
      lassign [dict get $results $mode $corner] setup total hold unannotated
      puts [format "%-6s %-5s %10.1f %10.1f %10.1f %12d" $mode $corner $setup $total $hold $unannotated]
      if {$setup < 0} {
        lappend problems "setup $setup ps in $mode at $corner"
      }
      if {$hold < 0} {
        lappend problems "hold $hold ps in $mode at $corner"
      }
      if {$unannotated > 0} {
        lappend problems "$unannotated unannotated drivers in $mode at $corner"
      }
      lappend figures [format "%s/%s:%.1f/%.1f/%.1f" $mode $corner $setup $total $hold]
    }
  }
  summary $name [expr {[llength $problems] == 0}] "setup/tns/hold_ps [join $figures { }]" [join $problems {, }]
  if {[llength $problems]} {
    exit 1
  }
}
