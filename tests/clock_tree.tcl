source tests/check_common.tcl
set name clock_tree

set tile_out [env_or TILE_OUT build/signoff/tile]
set cluster_out [env_or CLUSTER_OUT build/signoff/cluster]
set work [env_or WORK build/checks/$name]
set corners {slow fast}
# the top's share of a link between two tiles: clamp, wire and skew
set link_budget 150.0

# The delay from one pin to another on the worst path through both, in ps,
# read from the path report, whose columns are increment, time, edge and pin.
proc delay_through {from to} {
  sta::with_output_to_variable report [list report_checks -through $from -through $to -fields {input_pins} -digits 3]
  set times {}
  foreach line [split $report \n] {
    if {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
      dict set times $pin $time
    }
  }
  set from_name [get_full_name $from]
  set to_name [get_full_name $to]
  if {![dict exists $times $from_name] || ![dict exists $times $to_name]} {
    puts [join [lrange [split $report \n] 0 30] \n]
    error "no path through $from_name and $to_name"
  }
  expr {[dict get $times $to_name] - [dict get $times $from_name]}
}

# register clock arrivals in ps, by the instance that holds them ("" for the top)
proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] clock pins means
  if {![dict size $pins]} {
    error "clk reaches no register with a propagated clock"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    set parts [split [get_full_name $pin] /]
    set owner [expr {[llength $parts] > 2 ? [lindex $parts 0] : ""}]
    dict lappend arrivals $owner [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $arrivals
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The tile alone, with its own parasitics and constraints.
proc tile_session {corner} {
  global vt_list tile_out corner_tag
  set spef $tile_out/parasitics/$corner_tag($corner).spef
  require_files $tile_out/layout/final.v $spef
  foreach lib [liberty_files $corner $vt_list] {
    read_liberty $lib
  }
  read_verilog $tile_out/layout/final.v
  if {![link_design tile]} {
    error "tile does not link"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc flow/tile/func.sdc
  set registers [dict get [register_arrivals] ""]
  puts [format "CLOCK tile %s insertion %.1f skew %.1f registers %d" $corner [mean $registers] [spread $registers] [llength $registers]]
}

# The cluster flat: the top's registers, each tile's registers through both
# trees, and each link between tiles, whose clamp and wire together with the
# two tiles' difference in insertion must fit the top's share of the cycle.
proc cluster_session {corner} {
  global tile_out cluster_out link_budget
  read_flat_cluster $corner $tile_out $cluster_out
  set ::clock_tree_built 1
  read_sdc flow/cluster/func.sdc
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    require_files $::env(CASE)
    source $::env(CASE)
  }
  set arrivals [register_arrivals]
  set top [dict get $arrivals ""]
  set insertion {}
  foreach t {0 1 2 3 4 5 6 7} {
    set instance u_tile_r[expr {$t / 4}]c[expr {$t % 4}]
    if {![dict exists $arrivals $instance]} {
      error "no registers of $instance reached by clk"
    }
    dict set insertion $t [mean [dict get $arrivals $instance]]
  }

  # links: east of column C to west of C+1 in each row, south to south in each column
  set links {}
  foreach row {0 1} {
    foreach column {0 1 2} {
      set west [expr {4 * $row + $column}]
      lappend links [list $west e [expr {$west + 1}] w] [list [expr {$west + 1}] w $west e]
    }
  }
  foreach column {0 1 2 3} {
    lappend links [list $column s [expr {4 + $column}] s] [list [expr {4 + $column}] s $column s]
  }
  set worst 0.0
  set worst_link ""
  foreach link $links {
    lassign $link from from_side to to_side
    set from_instance u_tile_r[expr {$from / 4}]c[expr {$from % 4}]
    set to_instance u_tile_r[expr {$to / 4}]c[expr {$to % 4}]
    set skew [expr {abs([dict get $insertion $from] - [dict get $insertion $to])}]
    # lanes 0 and 3 of valid and ready, bits 0 and 31 of data, to bound the run time
    foreach {out in} {out_valid in_valid out_data in_data in_ready out_ready} {
      foreach bit [expr {$out eq "out_data" ? {0 31} : {0 3}}] {
        set drivers [get_pins -of_objects [get_nets "$from_instance/${from_side}_$out\[$bit\]"] -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets "$to_instance/${to_side}_$in\[$bit\]"] -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] == 0} {
          error "link $from_instance ${from_side}_$out\[$bit\] to $to_instance: [llength $drivers] drivers, [llength $loads] loads"
        }
        foreach load $loads {
          set delay [expr {[delay_through [lindex $drivers 0] $load] + $skew}]
          if {$delay > $worst} {
            set worst $delay
            set worst_link "$from_instance/${from_side}_$out\[$bit\] to $to_instance"
          }
        }
      }
    }
  }
  set tile_means [dict values $insertion]
  puts [format "CLOCK cluster %s top_insertion %.1f top_skew %.1f tile_insertion %.1f tile_spread %.1f link %.1f registers %d" \
    $corner [mean $top] [spread $top] [mean $tile_means] [spread $tile_means] $worst [llength $top]]
  puts "worst link: $worst_link"
}

if {[info exists ::env(LEVEL)]} {
  run_check $name {
    $::env(LEVEL)_session $::env(CORNER)
  }
  exit 0
}

run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file mkdir $work
  set sessions {}
  set names {}
  foreach level {tile cluster} {
    foreach corner $corners {
      lappend sessions [dict create LEVEL $level CORNER $corner log $work/${level}_$corner.log]
      lappend names [list $level $corner $work/${level}_$corner.log]
    }
  }
  set texts [run_sessions tests/clock_tree.tcl $sessions]

  set problems {}
  set figures {}
  foreach entry $names text $texts {
    lassign $entry level corner log
    if {$level eq "tile"} {
      if {![regexp -line {^CLOCK tile \S+ insertion (\S+) skew (\S+) registers (\d+)$} $text -> insertion skew registers]} {
        puts [join [lrange [split $text \n] end-10 end] \n]
        error "tile session at $corner gave no result, see $log"
      }
      puts [format "tile    %-5s insertion %6.1f ps, register skew %6.1f ps over %d registers" $corner $insertion $skew $registers]
      lappend figures [format "tile/%s:%.1f/%.1f" $corner $insertion $skew]
    } else {
      if {![regexp -line {^CLOCK cluster \S+ top_insertion (\S+) top_skew (\S+) tile_insertion (\S+) tile_spread (\S+) link (\S+) registers (\d+)$} \
            $text -> insertion skew tile_insertion tile_spread link registers]} {
        puts [join [lrange [split $text \n] end-10 end] \n]
        error "cluster session at $corner gave no result, see $log"
      }
      puts [format "cluster %-5s top insertion %6.1f ps, top register skew %6.1f ps over %d registers" $corner $insertion $skew $registers]
      puts [format "cluster %-5s tile register insertion %6.1f ps, spread between tiles %6.1f ps, worst link with skew %6.1f ps" \
        $corner $tile_insertion $tile_spread $link]
      lappend figures [format "cluster/%s:%.1f/%.1f tiles/%s:%.1f/%.1f link/%s:%.1f" $corner $insertion $skew $corner $tile_insertion $tile_spread $corner $link]
      if {$link > $link_budget} {
        lappend problems [format "a link between tiles takes %.1f ps with skew at %s, over the %.0f ps top budget" $link $corner $link_budget]
      }
    }
  }
  summary $name [expr {[llength $problems] == 0}] "insertion/skew_ps [join $figures { }]" [join $problems {, }]
  if {[llength $problems]} {
    exit 1
  }
}
