source flow/lib/platform.tcl
source flow/cluster/setup.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]

foreach lef [lef_files $vt_list] {
  read_lef $lef
}
read_lef $tile_lef
read_db $build/$stage.odb
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# tiles by row and column
set tile_master [[ord::get_db] findMaster tile]
set tile_side [microns [$tile_master getWidth]]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master && [regexp {^u_tile_r([01])c([0-3])$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
proc tile {row column} {
  global tiles
  dict get $tiles $row $column
}
proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

# outline from the tile's side, within the grid snapping
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set planned_width [expr {$west_strip + 4 * $tile_side + 3 * $column_channel + $east_strip}]
set planned_height [expr {2 * $edge_strip + 2 * $tile_side + $spine}]
set problems {}
if {![near $width $planned_width 0.3] || ![near $height $planned_height 0.3]} {
  lappend problems "die $width x $height um, planned $planned_width x $planned_height um from the tile side of $tile_side um"
}
verdict "outline [format %.3f $width] x [format %.3f $height] um from a tile side of $tile_side um" $problems

# eight tiles: top row R0, bottom row MX, on the placement grid, apart and inside the core
set problems {}
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set placed 0
dict for {row columns} $tiles {
  dict for {column inst} $columns {
    incr placed
    set name [$inst getName]
    set wanted [expr {$row == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend problems "$name is [$inst getOrient], wanted $wanted"
    }
    set box [$inst getBBox]
    # a mirrored tile may sit a few nm off its row, so that its M4 pins meet the tracks
    set row_offset [expr {([$box yMin] - [$core yMin]) % $row_step}]
    set row_offset [expr {min($row_offset, $row_step - $row_offset)}]
    if {([$box xMin] - [$core xMin]) % $site || $row_offset > round(0.024 * $dbu)} {
      lappend problems "$name at [box_of $inst] is off the site and row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIXED"} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
  }
}
if {$placed != 8} {
  lappend problems "$placed tiles found"
}
verdict "tiles in two rows of four, top row R0, bottom row MX, on the site grid and within half an M4 track of a row" $problems

# regions between the tiles
set problems {}
lassign [box_of [tile 1 0]] - south_edge - spine_bottom
lassign [box_of [tile 0 0]] west_edge spine_top - north_edge
lassign [box_of [tile 0 3]] - - east_edge -
set regions [list \
  "west strip" [expr {$west_edge}] $west_strip \
  "east strip" [expr {$width - $east_edge}] $east_strip \
  "south strip" $south_edge $edge_strip \
  "north strip" [expr {$height - $north_edge}] $edge_strip \
  "spine" [expr {$spine_top - $spine_bottom}] $spine]
for {set column 0} {$column < 3} {incr column} {
  foreach row {0 1} {
    lassign [box_of [tile $row $column]] - - west_side -
    lassign [box_of [tile $row [expr {$column + 1}]]] east_side - - -
    lappend regions "channel $column-[expr {$column + 1}] of row $row" [expr {$east_side - $west_side}] $column_channel
  }
}
set sizes {}
foreach {name size planned} $regions {
  lappend sizes "$name [format %.2f $size]"
  if {![near $size $planned 1.0]} {
    lappend problems "$name is [format %.3f $size] um, planned $planned um"
  }
  if {[string match channel* $name] && $size > 12.0} {
    lappend problems "$name is [format %.3f $size] um, wider than 12 um"
  }
}
foreach row {0 1} {
  lassign [box_of [tile $row 0]] - y1 - y2
  for {set column 1} {$column < 4} {incr column} {
    lassign [box_of [tile $row $column]] - v1 - v2
    if {$v1 != $y1 || $v2 != $y2} {
      lappend problems "u_tile_r${row}c$column is not level with u_tile_r${row}c0"
    }
  }
}
verdict "regions: [join $sizes {, }] um" $problems

# keep-out: 20 x 20 um centred on the spine, a third of the width in from the east edge
set problems {}
set centre_x [expr {$width - $width / 3.0}]
set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
  if {[near [expr {$x2 - $x1}] $keepout_side 0.01] && [near [expr {$y2 - $y1}] $keepout_side 0.01]} {
    set keepout [list $x1 $y1 $x2 $y2]
  }
}
if {$keepout eq {}} {
  lappend problems "no $keepout_side x $keepout_side um placement blockage"
} else {
  lassign $keepout x1 y1 x2 y2
  if {![near [expr {($x1 + $x2) / 2}] $centre_x 0.5] || ![near [expr {($y1 + $y2) / 2}] $centre_y 0.5]} {
    lappend problems "keep-out centred at [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}], planned $centre_x $centre_y"
  }
  set inside [lmap value $keepout {expr {round($value * $dbu)}}]
  lassign $inside k1 l1 k2 l2
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $k1 && [$box yMin] <= $l1 && [$box xMax] >= $k2 && [$box yMax] >= $l2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      lappend problems "no routing blockage on $layer over the keep-out"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $k1 && [$box xMin] < $k2 && [$box yMax] > $l1 && [$box yMin] < $l2} {
      lappend problems "[$inst getName] in the keep-out"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $k1 && [$box xMin] < $k2 && [$box yMax] > $l1 && [$box yMin] < $l2} {
      lappend problems "row [$row getName] crosses the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMax] <= $k1 || [$box xMin] >= $k2 || [$box yMax] <= $l1 || [$box yMin] >= $l2} continue
        if {[[$box getTechLayer] getRoutingLevel] <= 7} {
          lappend problems "[$net getName] on [[$box getTechLayer] getName] in the keep-out"
        }
      }
    }
  }
}
verdict "keep-out at [format %.1f $centre_x] [format %.1f $centre_y] um free of cells, rows and wires on M1 to M7" $problems

# boundary pins by side and layer; each boundary channel over the tile channel it serves
proc touching_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set served [dict create \
  ch_n {north {0 {0 0} 1 {0 1} 2 {0 2} 3 {0 3}}} \
  ch_s {south {0 {1 0} 1 {1 1} 2 {1 2} 3 {1 3}}} \
  ch_e {east {0 {0 3} 1 {1 3}}} \
  ch_w {west {0 {0 0} 1 {1 0}}}]
set west_groups {apb_* pwr_* clk pclk rst_n presetn scan_* test_mode}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [touching_edge $box]
  set layer [[$box getTechLayer] getName]
  set expected_layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$layer ne $expected_layer} {
    lappend problems "$name on $layer at the $edge edge"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(ch_[nsew])_\w+\[(\d+)\]$} $name -> group bit]} {
    lassign [dict get $served $group] side by_channel
    set bits [expr {[string match *_data* $name] ? 32 : 4}]
    lassign [dict get $by_channel [expr {$bit / $bits}]] row column
    lassign [box_of [tile $row $column]] x1 y1 x2 y2
    if {$edge ne $side} {
      lappend problems "$name at the $edge edge, wanted $side"
    } elseif {$side in {north south} && ($x < $x1 || $x > $x2)} {
      lappend problems "$name at x $x um, outside u_tile_r${row}c$column"
    } elseif {$side in {east west} && ($y < $y1 || $y > $y2)} {
      lappend problems "$name at y $y um, outside u_tile_r${row}c$column"
    }
  } else {
    set known 0
    foreach pattern $west_groups {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend problems "$name belongs to no pin group"
    } elseif {$edge ne "west"} {
      lappend problems "$name at the $edge edge, wanted west"
    }
  }
}
verdict "pin sides and layers" $problems

# routing layers: signals up to the flow's top layer as sign-off allows, M8 and M9 for supplies only
set problems {}
set text {}
set files [list signoff/cluster.toml]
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
  lappend problems "signoff/cluster.toml has no routing top_layer"
} elseif {$max_routing_layer ne $signoff_top} {
  lappend problems "flow routes to $max_routing_layer, sign-off allows $signoff_top"
}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne "M9"} {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  if {!$supply} {
    foreach swire [$net getSWires] {
      lappend problems "signal net [$net getName] has special wires"
    }
  }
}
foreach name [list $power_net $array_power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend problems "$name has no pin"
  }
}
verdict "signals up to $max_routing_layer, supply pins on M9" $problems

# supplies: tiles on VDD_ARR and VSS with M7 straps of both over each, top cells on VDD and VSS
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$inst getMaster] eq $tile_master} {
      set wanted [expr {$type eq "POWER" ? $array_power_net : $ground_net}]
    } else {
      set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    }
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
    }
  }
}
set m7 [$tech findLayer M7]
dict for {row columns} $tiles {
  dict for {column inst} $columns {
    set box [$inst getBBox]
    foreach name [list $array_power_net $ground_net] {
      set straps 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
          # a strap runs over at least nine tenths of the tile's height
          if {![$shape isVia] && [$shape getTechLayer] eq $m7 && [$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax] \
              && min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin]) >= 0.9 * ([$box yMax] - [$box yMin])} {
            incr straps
          }
        }
      }
      if {$straps < 2} {
        lappend problems "[$inst getName] has $straps M7 straps of $name"
      }
    }
  }
}
verdict "supply pins on their domain's nets, M7 over every tile" $problems

# taps within reach of every placed cell along its row
set problems {}
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {y positions} $taps_by_row {
  dict set taps_by_row $y [lsort -integer $positions]
}
set reach [expr {round($tap_distance * $dbu)}]
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr checked
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set positions [dict get $taps_by_row [$box yMin]]
    set index [lsearch -sorted -integer -bisect $positions $centre]
    foreach candidate [list [lindex $positions $index] [lindex $positions [expr {$index + 1}]]] {
      if {$candidate ne "" && ($nearest eq "" || abs($candidate - $centre) < $nearest)} {
        set nearest [expr {abs($candidate - $centre)}]
      }
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    lappend problems "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] has no tap within $tap_distance um"
  }
}
verdict "a tap within $tap_distance um of each of $checked cells" $problems

# always-on area: the top's cells against the placement density, tiles, keep-out and fill aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - 8 * $tile_side * $tile_side - $keepout_side * $keepout_side}]
set utilization [expr {$cell_area / $free}]
set problems {}
if {$utilization > $place_density} {
  lappend problems "always-on utilization [format %.3f $utilization] over the placement density $place_density"
}
verdict "always-on utilization [format %.1f [expr {100 * $utilization}]]%" $problems

# scan chains: chain i of tile t has its own pins scan_in and scan_out 4t + i
proc reaches {net target depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    if {$term eq $target} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getMaster] eq $::tile_master} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set problems {}
dict for {row columns} $tiles {
  dict for {column inst} $columns {
    set index [expr {4 * $row + $column}]
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $index + $chain}]
      set port_in [$block findBTerm "scan_in\[$bit\]"]
      set port_out [$block findBTerm "scan_out\[$bit\]"]
      set tile_in [$inst findITerm "scan_in\[$chain\]"]
      set tile_out [$inst findITerm "scan_out\[$chain\]"]
      if {$port_in eq "NULL" || $port_out eq "NULL"} {
        lappend problems "scan_in or scan_out $bit missing"
        continue
      }
      if {![reaches [$port_in getNet] $tile_in 16]} {
        lappend problems "scan_in\[$bit\] does not reach [$inst getName]/scan_in\[$chain\]"
      }
      if {![reaches [$tile_out getNet] $port_out 16]} {
        lappend problems "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$bit\]"
      }
    }
  }
}
verdict "tile scan chains on their own pins" $problems

# The top's chains: each from its scan_in pin to its scan_out pin over scan
# flops of one clock, at most the chain limit long, together every scan flop
# of the top once, and no synchronizer's first stage among them.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan inputs and output ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set problems {}
set chained [dict create]
set lengths {}
dict for {clock bits} $scan_chains_by_clock {
  foreach bit $bits {
    set port_in [$block findBTerm "scan_in\[$bit\]"]
    set port_out [$block findBTerm "scan_out\[$bit\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL"} {
      lappend problems "scan_in or scan_out $bit missing"
      continue
    }
    set loads [scan_loads [$port_in getNet]]
    set length 0
    set ended 0
    while {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {$load eq $port_out} {
        set ended 1
        break
      }
      if {[string match *BTerm* $load]} {
        lappend problems "chain $bit ends on [$load getName]"
        break
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $chained $name]} {
        lappend problems "chain $bit meets $name a second time"
        break
      }
      dict set chained $name $bit
      incr length
      if {[regexp {\.meta(\$|$)} $name]} {
        lappend problems "chain $bit holds the synchronizer stage $name"
      }
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend problems "chain $bit of $clock holds $name on '$root'"
      }
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {!$ended && [llength $loads] != 1} {
      lappend problems "chain $bit stops after $length flops at [llength $loads] scan loads"
    }
    if {$length > $scan_chain_limit} {
      lappend problems "chain $bit has $length flops, over $scan_chain_limit"
    }
    lappend lengths "$bit $clock $length"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
    if {$unchained <= 5} {
      lappend problems "[$inst getName] is in no chain"
    }
  }
}
if {$unchained > 5} {
  lappend problems "[expr {$unchained - 5}] more scan flops in no chain"
}
verdict "top scan chains (bit, clock, flops): [join $lengths {, }]" $problems

if {$failures} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS all checks"
