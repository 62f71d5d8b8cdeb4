source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]

foreach lef [lef_files $vt_list] {
  read_lef $lef
}
read_db $build/$stage.odb
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}
proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# square outline of the planned side, on the M6 and M7 pitch
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set problems {}
if {abs($width - $height) > 1e-6} {
  lappend problems "die is $width x $height um"
}
if {abs([$core dx] - [$core dy]) > 0} {
  lappend problems "core is [microns [$core dx]] x [microns [$core dy]] um"
}
if {abs($width - $tile_side) > 1e-6} {
  lappend problems "side $width um, the floorplan sets $tile_side um"
}
if {abs($width / 0.064 - round($width / 0.064)) > 1e-6} {
  lappend problems "side $width um is off the 0.064 um pitch of M6 and M7"
}
verdict "square outline of $width um" $problems

# Utilization over the core, taps included. The final target is 54%. Scan is
# inserted at the floorplan; the tree and repair then added a tenth in the
# first routed tile (3,507 to 3,866 um2), so placed stages are held to
# 54% / 1.10 = 49%. The band of 6 points either way allows for the repair of one run.
set growth [expr {[string match {[1-3]_*} $stage] ? 1.10 : 1.0}]
set target [expr {$utilization_target / $growth}]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^TAPCELL} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
set problems {}
if {abs($utilization - $target) > 0.06} {
  lappend problems "utilization [format %.3f $utilization], expected [format %.3f $target] +- 0.06"
}
verdict "utilization [format %.1f [expr {100 * $utilization}]]% at $stage (band [format %.0f [expr {100 * ($target - 0.06)}]] to [format %.0f [expr {100 * ($target + 0.06)}]]%)" $problems

set share [expr {double($slvt) / $cells}]
set problems {}
if {$share > $slvt_share_max} {
  lappend problems "SLVT share [format %.3f $share] over $slvt_share_max"
}
verdict "SLVT [format %.1f [expr {100 * $share}]]% of $cells cells" $problems

# pin sides: s_ in the western 40% of the south edge, control pins in its
# eastern 12%, n_, e_ and w_ on their own edges, all on M4 and M5
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
proc touching_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set control_patterns {clk rst_n cfg_* scan_* test_mode}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [touching_edge $box]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set expected_layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$layer ne $expected_layer} {
    lappend problems "$name on $layer at the $edge edge"
  }
  set channel [string index $name 0]
  set control 0
  foreach pattern $control_patterns {
    if {[string match $pattern $name]} {
      set control 1
    }
  }
  if {$control} {
    if {$edge ne "south" || $x < (1 - $south_control_span) * $width} {
      lappend problems "$name at the $edge edge, x $x um; control pins lie in the eastern [expr {round(100 * $south_control_span)}]% of the south edge"
    }
  } elseif {[regexp {^([nesw])_} $name -> channel]} {
    set wanted [dict get {n north e east s south w west} $channel]
    if {$edge ne $wanted} {
      lappend problems "$name at the $edge edge"
    } elseif {$channel eq "s" && $x > $south_channel_span * $width} {
      lappend problems "$name at x $x um, east of the western [expr {round(100 * $south_channel_span)}]% of the south edge"
    }
  } else {
    lappend problems "$name belongs to no edge group"
  }
}
verdict "pin sides and layers" $problems

# facing pins line up: e_ of one tile meets w_ of the next at the same y
set problems {}
foreach {east west} {out_data in_data in_data out_data out_valid in_valid in_valid out_valid out_ready in_ready in_ready out_ready} {
  set bits [expr {[string match *data $east] ? 32 : 4}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set east_pin [pin_place "e_$east\[$bit\]"]
    set west_pin [pin_place "w_$west\[$bit\]"]
    if {$east_pin eq {} || $west_pin eq {}} {
      lappend problems "e_$east\[$bit\] or w_$west\[$bit\] missing"
    } elseif {[lindex $east_pin 1] != [lindex $west_pin 1]} {
      lappend problems "e_$east\[$bit\] at y [microns [lindex $east_pin 1]], w_$west\[$bit\] at y [microns [lindex $west_pin 1]]"
    }
  }
}
verdict "east and west pins face each other" $problems

# routing layers: tile signals to M6, supply pins on M6 only
set problems {}
set text {}
set files [list signoff/$design.toml]
while {[llength $files]} {
  set files [lassign $files file]
  set channel [open $file]
  set content [read $channel]
  close $channel
  append text $content
  if {[regexp {include\s*=\s*"([^"]+)"} $content -> included]} {
    lappend files $included
  }
}
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> signoff_top]} {
  lappend problems "signoff/$design.toml has no routing top_layer"
} elseif {$max_routing_layer ne $signoff_top} {
  lappend problems "flow routes to $max_routing_layer, sign-off allows $signoff_top"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne $max_routing_layer} {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name [list $power_net $ground_net] {
  if {[llength [[$block findNet $name] getBTerms]] == 0} {
    lappend problems "$name has no pin"
  }
}
verdict "routing layers up to $max_routing_layer, supply pins on $max_routing_layer" $problems

# four scan chains declared, each with its own ports
set problems {}
if {$scan_chains != 4} {
  lappend problems "the flow declares $scan_chains chains"
}
for {set chain 0} {$chain < 4} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend problems "$port missing"
    }
  }
}
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend problems "$port missing"
  }
}
verdict "four scan chains declared" $problems

# Each chain traced from its scan input through buffers and scan flops to its
# scan output: every scan flop in exactly one chain, at most 1,000 in each.
proc chain_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  # A flop's output also feeds its function through repair buffers, so every
  # buffer is followed until one leads to a scan input or a scan output.
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set found [chain_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}
set problems {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successor $net]
    if {$next eq {}} {
      lappend problems "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend problems "chain $chain meets [$object getName] a second time"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  if {$length > 1000} {
    lappend problems "chain $chain has $length flops, over 1,000"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] is in no chain"
    }
  }
}
if {$flops == 0} {
  lappend problems "no scan flops"
}
verdict "scan chains of [join $lengths {, }] flops hold all $flops scan flops" $problems

if {$failures} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS all checks"
