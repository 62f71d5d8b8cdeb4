source tests/handoff_common.tcl
set name handoff_views
set work [env_or WORK build/checks/$name]

proc read_views {levels} {
  global vt_list lef liberty corners
  foreach file [concat [lef_files $vt_list] [lmap level $levels {set lef($level)}]] {
    require_files $file
    read_lef $file
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner $vt_list] {
      require_files $file
      read_liberty -corner $corner $file
    }
    foreach level $levels {
      require_files $liberty($level,$corner,late) $liberty($level,$corner,early)
      read_liberty -corner $corner -max $liberty($level,$corner,late)
      read_liberty -corner $corner -min $liberty($level,$corner,early)
    }
  }
}

# {bit direction} of the abstract's signal pins; a pin without a shape is missing
proc lef_ports {master_name problems_name} {
  upvar $problems_name problems
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF macro $master_name"
  }
  set ports {}
  set supplies {}
  foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    if {$shapes == 0} {
      lappend problems "$master_name: LEF pin [$term getName] has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
      continue
    }
    dict set ports [$term getName] [string tolower [$term getIoType]]
  }
  return [list $ports $supplies]
}

# {bit direction} of a timing model's ports at one corner; bus names aside
proc liberty_ports {library cell_name} {
  set cells [get_lib_cells $library/$cell_name]
  if {[llength $cells] != 1} {
    error "no cell $cell_name in library $library"
  }
  set pins [get_lib_pins -of_objects $cells]
  set buses {}
  foreach pin $pins {
    if {[regexp {^(.*)\[\d+\]$} [get_name $pin] -> bus]} {
      dict set buses $bus 1
    }
  }
  set ports {}
  foreach pin $pins {
    if {![dict exists $buses [get_name $pin]]} {
      dict set ports [get_name $pin] [get_property $pin direction]
    }
  }
  return $ports
}

# differences between two {bit direction} sets, at most five named
proc compare_ports {label first first_name second second_name problems_name} {
  upvar $problems_name problems
  set missing {}
  set extra {}
  set turned {}
  dict for {bit direction} $first {
    if {![dict exists $second $bit]} {
      lappend missing $bit
    } elseif {[dict get $second $bit] ne $direction} {
      lappend turned "$bit $direction/[dict get $second $bit]"
    }
  }
  dict for {bit direction} $second {
    if {![dict exists $first $bit]} {
      lappend extra $bit
    }
  }
  foreach {list text} [list $missing "in the $first_name, not in the $second_name" \
                           $extra "in the $second_name, not in the $first_name" \
                           $turned "with another direction in the $second_name"] {
    if {[llength $list]} {
      lappend problems "$label: [llength $list] pins $text ([join [lrange $list 0 4] {, }])"
    }
  }
}

# Session blocks: each level's netlist ports, LEF pins and Liberty pins at
# every corner, and the cluster linked from its abstract and models alone.
proc session_blocks {} {
  global netlist liberty corners work
  set problems {}
  read_views {tile cluster}
  foreach level {tile cluster} {
    set ports [module_ports $netlist($level) $level]
    lassign [lef_ports $level problems] lef_ports supplies
    if {![llength $supplies]} {
      lappend problems "$level: no supply pin in the LEF"
    }
    compare_ports $level $ports "netlist" $lef_ports "LEF" problems
    foreach corner $corners {
      foreach side {late early} {
        set model [liberty_ports [library_name $liberty($level,$corner,$side)] $level]
        # write_timing_model lists the supplies as plain inputs
        foreach supply $supplies {
          if {![dict exists $model $supply]} {
            lappend problems "$level: supply $supply not in the $corner $side Liberty"
          }
          set model [dict remove $model $supply]
        }
        compare_ports $level $ports "netlist" $model "$corner $side Liberty" problems
      }
    }
    puts "PORTS $level [dict size $ports] signal pins, supplies [join $supplies /]"
  }

  set wrapper $work/cluster_wrapper.v
  write_wrapper $netlist(cluster) cluster handoff_top $wrapper
  read_verilog $wrapper
  link_design handoff_top
  set instance [[ord::get_db_block] findInst u_cluster]
  if {$instance eq "NULL"} {
    error "u_cluster not linked"
  }
  set open [lmap term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] ne "NULL"} continue
    [$term getMTerm] getName
  }]
  if {[llength $open]} {
    lappend problems "cluster macro: [llength $open] pins left open in the wrapper ([join [lrange $open 0 4] {, }])"
  }
  puts "LINKED cluster macro [llength [$instance getITerms]] pins"
  report_problems $problems
}

# Session cluster: the cluster's netlist linked with each tile from its
# abstract and its models, every tile pin on a net.
proc session_cluster {} {
  global netlist
  set problems {}
  read_views {tile}
  require_files $netlist(cluster)
  read_verilog $netlist(cluster)
  link_design cluster
  set tiles [lmap instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne "tile"} continue
    set instance
  }]
  if {[llength $tiles] != 8} {
    lappend problems "[llength $tiles] tile instances linked, 8 expected"
  }
  set pins 0
  foreach instance $tiles {
    set cell [get_cells [$instance getName]]
    if {[get_property $cell liberty_cell] eq ""} {
      lappend problems "[$instance getName] has no Liberty cell"
    }
    foreach term [$instance getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      incr pins
      if {[$term getNet] eq "NULL"} {
        lappend problems "[$instance getName]/[[$term getMTerm] getName] on no net"
      }
    }
  }
  puts "LINKED cluster netlist [llength [[ord::get_db_block] getInsts]] instances, [llength $tiles] tiles, $pins tile pins"
  report_problems $problems
}

# Session flat: the cluster's netlist and the tile's linked flat on the kit
# alone, each tile's cells counted.
proc session_flat {} {
  global netlist vt_list
  set problems {}
  foreach file [lef_files $vt_list] {
    read_lef $file
  }
  foreach file [liberty_files slow $vt_list] {
    read_liberty $file
  }
  require_files $netlist(cluster) $netlist(tile_in_cluster) $netlist(tile)
  if {[exec sha256sum < $netlist(tile)] ne [exec sha256sum < $netlist(tile_in_cluster)]} {
    lappend problems "the cluster's tile netlist differs from the tile's"
  }
  read_verilog $netlist(cluster)
  read_verilog $netlist(tile_in_cluster)
  link_design cluster
  set counts {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_tile_r\dc\d)/} [$instance getName] -> tile]} {
      dict incr counts $tile
    }
  }
  if {[dict size $counts] != 8} {
    lappend problems "cells of [dict size $counts] tiles in the flat netlist, 8 expected"
  }
  if {[llength [lsort -unique [dict values $counts]]] != 1} {
    lappend problems "tiles differ in cell count: $counts"
  }
  puts "LINKED flat [llength [[ord::get_db_block] getInsts]] instances, [lindex [dict values $counts] 0] a tile"
  report_problems $problems
}

# the name that a Liberty file gives its library
proc library_name {file} {
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {![regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    error "$file does not begin with a library group"
  }
  return $name
}

proc report_problems {problems} {
  foreach problem $problems {
    puts "PROBLEM $problem"
  }
  puts "SESSION [llength $problems] problems"
}

if {[info exists ::env(SESSION)]} {
  run_check $name {
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      require_files $::env(CASE)
      source $::env(CASE)
    }
    session_$::env(SESSION)
  }
  exit 0
}

run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file delete -force $work
  file mkdir $work
  set sessions {}
  foreach session {blocks cluster flat} {
    set entry [dict create SESSION $session WORK $work HANDOFF $handoff tool openroad log $work/$session.log]
    if {[info exists ::env(CASE)]} {
      dict set entry CASE $::env(CASE)
    }
    lappend sessions $entry
  }
  set problems {}
  set figures {}
  foreach session {blocks cluster flat} text [run_sessions_of tests/handoff_views.tcl $sessions] {
    if {![regexp -line {^SESSION (\d+) problems$} $text -> count]} {
      puts [join [lrange [split $text \n] end-10 end] \n]
      error "session $session gave no result, see $work/$session.log"
    }
    foreach {line problem} [regexp -all -inline -line {^PROBLEM (.*)$} $text] {
      lappend problems $problem
    }
    foreach {line figure} [regexp -all -inline -line {^(?:PORTS|LINKED) (.*)$} $text] {
      puts $figure
      lappend figures $figure
    }
  }
  foreach problem $problems {
    puts "  $problem"
  }
  summary $name [expr {[llength $problems] == 0}] [join $figures {; }] "[llength $problems] problems"
  if {[llength $problems]} {
    exit 1
  }
}
