source flow/lib/common.tcl

set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name: [llength $problems]"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

read_libraries
read_db $build/3_1_global_place.odb
set_routing_rc

# Ports that scan insertion connects later: scan_in drives nothing and
# scan_out is tied low until then, so neither is a timing endpoint yet.
set inserted_ports {scan_in* scan_out*}

set mode $::env(MODE)
# every object that a constraint names must exist
sta::redirect_string_begin
read_sdc flow/$design/$mode.sdc
set messages [sta::redirect_string_end]
set unmatched {}
foreach line [split $messages \n] {
  if {[regexp {STA-\d+\].*not found} $line]} {
    lappend unmatched $line
  }
}
verdict "$mode: constraints match design objects" $unmatched

# Every endpoint constrained. In shift, OpenSTA passes no edge through a clock
# gate whose test enable is held at 1, so every gated register is unclocked
# there; sign-off times them, and this check covers func and off.
estimate_parasitics -placement
if {$mode ne "shift"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set messages [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning:|endpoints|unclocked|delay|loops} $line]} continue
    set inserted 0
    foreach pattern $inserted_ports {
      if {[string match $pattern $line]} {
        set inserted 1
      }
    }
    if {!$inserted} {
      lappend unconstrained $line
    }
  }
  verdict "$mode: check_setup" $unconstrained
}

if {$mode eq "func"} {
  # macros inside the core and apart from each other
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set illegal {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core or unplaced"
    }
    foreach other $macros {
      if {[$box overlaps [$other getBBox]]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  verdict "macros legal ([llength $macros] macros)" $illegal

  # Every supply pin on its net, and each net a connected grid. Cells are not
  # yet on rows after global placement, so the grid is checked without them.
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "supply pins connected" $unconnected
  foreach net [list $power_net $ground_net] {
    set problems {}
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/ci_grid_$net.rpt} message]} {
      lappend problems $message
    }
    verdict "power grid $net" $problems
  }
}

if {$failures} {
  error "$failures checks failed"
}
