source flow/lib/common.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the register meta of a sync_cell, which scan replacement leaves unscanned
set synchronizer_first_stage {\.meta(\$|$)}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by clock port; a design that gives only a chain count has them all on its clock
set by_clock [info exists scan_chains_by_clock]
if {!$by_clock} {
  set bits {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend bits $chain
  }
  set scan_chains_by_clock [dict create $clock_port $bits]
}

# scan flops by clock port
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set name [$inst getName]
  if {[regexp $synchronizer_first_stage $name]} {
    error "scan_stitch: $name is a synchronizer's first stage"
  }
  if {![string match SDFH* $master]} {
    error "scan_stitch: $name ($master) is not a rising-edge scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: $name is stitched already"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains_by_clock $root]} {
    error "scan_stitch: $name is clocked from '$root', which has no chains"
  }
  dict lappend flops_by_clock $root [list $inst {*}[centre $inst]]
}

# A chain layout gives each location a band and a position along it. Chains
# by clock take sectors around their scan pins, by angle in rings of 10 um,
# since the cluster's scan pins lie together on its west edge. Otherwise the
# chains take vertical strips, west to east in bands of eight rows, and end at
# the south edge, where the tile's scan pins are.
set ring [expr {round(10.0 * $dbu)}]
set row_band [expr {round(8 * $row_height * $dbu)}]

proc location_key {x y} {
  global by_clock origin_x origin_y ring row_band
  if {$by_clock} {
    list [expr {int(hypot($x - $origin_x, $y - $origin_y) / $ring)}] [expr {atan2($y - $origin_y, $x - $origin_x)}]
  } else {
    list [expr {$y / $row_band}] $x
  }
}

proc sweep {items} {
  set keyed [lmap item $items {
    lassign $item object x y
    list $item [lindex [location_key $x $y] 1]
  }]
  lmap record [lsort -real -index 1 $keyed] {lindex $record 0}
}

# bands in turn, crossed in alternate directions
proc serpentine {items} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    lassign [location_key $x $y] band position
    lappend keyed [list $item $band [expr {$band % 2 ? -$position : $position}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap record $keyed {lindex $record 0}
}

# The flops of a clock are split in sweep order into parts of equal count, one
# per chain. Each chain runs out through the first half of its part and back
# through the second, so that it starts and ends near its pins.
set chains {}
dict for {clock bits} $scan_chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [dict get $flops_by_clock $clock]
  set count [llength $members]
  set chain_count [llength $bits]
  if {$count < $chain_count} {
    error "scan_stitch: $count scan flops on $clock for $chain_count chains"
  }
  if {[info exists scan_chain_limit] && $count > $chain_count * $scan_chain_limit} {
    error "scan_stitch: $count flops on $clock exceed $chain_count chains of $scan_chain_limit"
  }

  # sectors centre on the mean of the clock's scan pins
  if {$by_clock} {
    set pins_x 0
    set pins_y 0
    foreach bit $bits {
      foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        lassign [port_centre $port] x y
        incr pins_x $x
        incr pins_y $y
      }
    }
    set origin_x [expr {$pins_x / (2 * $chain_count)}]
    set origin_y [expr {$pins_y / (2 * $chain_count)}]
  }

  set members [sweep $members]
  for {set index 0} {$index < $chain_count} {incr index} {
    set part [lrange $members [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
    set middle [expr {[llength $part] / 2}]
    set out [serpentine [lrange $part 0 [expr {$middle - 1}]]]
    set back [lreverse [serpentine [lrange $part $middle end]]]
    lappend chains [list [lindex $bits $index] $clock [concat $out $back]]
  }
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set port_buffer [$db findMaster [primary_cell BUFx2 $vt_list]]
set enable_buffer [$db findMaster [primary_cell BUFx4 $vt_list]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low and leaves the scan inputs unread. Chains
# by clock clear both ports and their tie cells before stitching; otherwise the
# tie nets are removed after every chain is connected. Each keeps its point in
# the sequence, which fixes the order of objects in the database and its DEF.
proc clear_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_stitch: $name is connected to [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# chain report
set report [open $build/scan_chains.rpt w]
if {$by_clock} {
  puts $report [format "%-6s %-5s %6s %10s %10s %-13s %-13s  %s" chain clock flops inverting wire_um input output "first and last flop"]
} else {
  puts $report [format "%-6s %6s %10s %10s  %s" chain flops inverting wire_um "first and last flop"]
}
set tie_nets {}
foreach chain $chains {
  lassign $chain bit clock members
  set in_port "scan_in\[$bit\]"
  set out_port "scan_out\[$bit\]"
  if {$by_clock} {
    clear_port $in_port
    clear_port $out_port
  }

  # input buffer at the pin, then flop to flop
  lassign [port_centre $in_port] x y
  set buffer [place_buffer scan_chain_${bit}_in_buffer $port_buffer $x $y]
  set port_net [[$block findBTerm $in_port] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $port_net
  }
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_chain_${bit}_in]
  [$buffer findITerm Y] connect $previous
  set wire [expr {abs($x - [lindex $members 0 1]) + abs($y - [lindex $members 0 2])}]
  set last_x [lindex $members 0 1]
  set last_y [lindex $members 0 2]
  foreach flop $members {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # An output buffer beside the last flop drives the pin, which keeps the
  # pin's load off that flop. A port still on its tie net leaves it.
  set bterm [$block findBTerm $out_port]
  set tie [$bterm getNet]
  if {$tie ne "NULL"} {
    $bterm disconnect
    if {$tie ni $tie_nets} {
      lappend tie_nets $tie
    }
  }
  set buffer [place_buffer scan_chain_${bit}_out_buffer $port_buffer $last_x $last_y]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_chain_${bit}_out]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  lassign [port_centre $out_port] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set length [llength $members]
  set inverting [expr {$length % 2 ? "yes" : "no"}]
  set wire_um [expr {double($wire) / $dbu}]
  set ends "[[lindex $members 0 0] getName] [[lindex $members end 0] getName]"
  if {$by_clock} {
    puts $report [format "%-6d %-5s %6d %10s %10.1f %-13s %-13s  %s" $bit $clock $length $inverting $wire_um $in_port $out_port $ends]
    puts "scan_stitch: chain $bit on $clock, $length flops, [format %.1f $wire_um] um from $in_port to $out_port"
  } else {
    puts $report [format "%-6d %6d %10s %10.1f  %s" $bit $length $inverting $wire_um $ends]
    puts "scan_stitch: chain $bit, $length flops, [format %.1f $wire_um] um from $in_port to $out_port"
  }
}
close $report

# A tie net that still feeds logic keeps its cell; one left without loads goes.
foreach net $tie_nets {
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    if {[$block findBTerm [$net getName]] ne "NULL"} {
      $net rename tie_low
    }
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Scan enable. Every mode holds scan_en constant, so repair leaves its net
# alone: it is buffered here, in groups of 24 pins taken in location order,
# level by level up to the port. Where chains are by clock, the tree hangs
# from the port's buffer, whose other loads (the tiles' enables and their
# clock gates) stay on it. Otherwise the tree hangs from the port's net, and
# the loads already on that net, the clock gates' test enables among them,
# join the scan flops in the tree.
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
if {$by_clock} {
  foreach iterm [$enable_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
} else {
  foreach iterm [$enable_net getITerms] {
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    $iterm disconnect
  }
}
dict for {clock members} $flops_by_clock {
  foreach flop $members {
    lappend sinks [list [[lindex $flop 0] findITerm SE] {*}[lrange $flop 1 2]]
  }
}

# rings around the enable pin, or eight strips crossed north and south in turn
if {$by_clock} {
  lassign [port_centre scan_en] origin_x origin_y
  set sinks [serpentine $sinks]
} else {
  set sinks [sweep $sinks]
  set ordered {}
  set strips 8
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $sinks [expr {$strip * [llength $sinks] / $strips}] [expr {($strip + 1) * [llength $sinks] / $strips - 1}]]
    set members [serpentine $members]
    lappend ordered {*}[expr {$strip % 2 ? [lreverse $members] : $members}]
  }
  set sinks $ordered
}

set enable_fanout 24
set level 0
set enable_buffers 0
while {[llength $sinks] > $enable_fanout} {
  incr level
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $enable_fanout} {
    set group [lrange $sinks $first [expr {$first + $enable_fanout - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set name scan_enable_${level}_[llength $drivers]
    set buffer [place_buffer ${name}_buffer $enable_buffer $x $y]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr enable_buffers
  }
  set sinks $drivers
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
puts "scan_stitch: scan enable buffered by $enable_buffers buffers in $level levels"

# port nets take their ports' names
foreach chain $chains {
  set bit [lindex $chain 0]
  [$block findNet scan_chain_${bit}_out] rename "scan_out\[$bit\]"
}

global_connect
write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
