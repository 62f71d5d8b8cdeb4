source tests/check_common.tcl

set handoff [env_or HANDOFF build/handoff]
set corners {slow typical fast}
set corner_file(slow) ss
set corner_file(typical) tt
set corner_file(fast) ff

# hand-off files by level, as make handoff names them
foreach level {tile cluster} {
  set lef($level) $handoff/$level/$level.lef
  set netlist($level) $handoff/$level/$level.v
  foreach corner $corners {
    foreach side {late early} {
      set liberty($level,$corner,$side) $handoff/$level/${level}_$corner_file($corner)_$side.lib
    }
  }
}
set netlist(tile_in_cluster) $handoff/cluster/tile.v
set spef(cluster) $handoff/cluster/cluster.spef
set spef(tile) $handoff/tile/tile.spef

# The port list and declarations of a module as write_verilog writes them:
# the list, then one declaration a line up to the first blank line.
proc module_header {file module} {
  require_files $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "module $module (" $text]
  if {$first < 0} {
    error "$file holds no module $module"
  }
  set close [string first ");" $text $first]
  set blank [string first "\n\n" $text $close]
  if {$close < 0 || $blank < 0} {
    error "$file: module $module has no port list"
  }
  set names [string range $text [expr {$first + [string length "module $module ("]}] [expr {$close - 1}]]
  set names [split [string map {" " "" "\n" ""} $names] ,]
  set declarations [string range $text [expr {$close + 2}] $blank]
  return [list $names $declarations]
}

# {bit direction} of each port of a module
proc module_ports {file module} {
  lassign [module_header $file $module] names declarations
  set ports {}
  set declared {}
  foreach line [split $declarations \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction msb lsb name]} {
      error "$file: unread declaration in module $module: $line"
    }
    lappend declared $name
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
  if {[lsort $names] ne [lsort $declared]} {
    error "$module in $file lists [llength $names] ports and declares [llength $declared]"
  }
  return $ports
}

# A top that holds the module as one instance, each port wired to a port of
# its own name, so that the module can be linked from its abstract and model.
proc write_wrapper {file module top target} {
  lassign [module_header $file $module] names declarations
  set connections [lmap name $names {string cat "    ." $name ( $name )}]
  set channel [open $target w]
  puts $channel "module $top ([join $names {, }]);"
  puts $channel $declarations
  puts $channel "  $module u_$module ("
  puts $channel "[join $connections ",\n"]);"
  puts $channel "endmodule"
  close $channel
}

# Runs this script again in sessions of its own, two at a time with one
# thread each. Each session is a dictionary of environment variables, the
# tool and a log file; the logs' contents are returned in order.
proc run_sessions_of {script sessions} {
  global time_limit
  set texts {}
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 1] {
      set log [dict get $session log]
      set tool [dict get $session tool]
      set variables [lmap {key value} [dict remove $session log tool] {string cat $key = $value}]
      lappend running [list $log [open "|sh -c {env $variables timeout $time_limit $tool -threads 1 -no_init -no_splash -exit $script > $log 2>&1; echo \$?}"]]
    }
    set sessions [lrange $sessions 2 end]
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
