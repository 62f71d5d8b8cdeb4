source flow/lib/common.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the register meta of a sync_cell, which scan replacement leaves unscanned
set synchronizer_first_stage {\.meta(\$|$)}

# A clock pin's source port, traced back through buffers, inverters and clock gates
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
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops of the top by clock port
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

# The scan pins of the top lie together on the west edge. The chains of a
# clock take sectors of equal flop count around their pins, south to north.
# Each runs out through the southern half of its sector and back through the
# northern half, crossing rings of 10 um in alternate directions, so that it
# starts and ends at the pins.
set ring [expr {round(10.0 * $dbu)}]

proc serpentine {items centre_x centre_y ring} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int(hypot($x - $centre_x, $y - $centre_y) / $ring)}]
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    lappend keyed [list $item $band [expr {$band % 2 ? -$angle : $angle}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap record $keyed {lindex $record 0}
}

proc by_angle {items centre_x centre_y} {
  set keyed [lmap item $items {
    lassign $item object x y
    list $item [expr {atan2($y - $centre_y, $x - $centre_x)}]
  }]
  lmap record [lsort -real -index 1 $keyed] {lindex $record 0}
}

set chains {}
dict for {clock bits} $scan_chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [dict get $flops_by_clock $clock]
  set count [llength $members]
  set chain_count [llength $bits]
  if {$count > $chain_count * $scan_chain_limit} {
    error "scan_stitch: $count flops on $clock exceed $chain_count chains of $scan_chain_limit"
  }
  set pins_x 0
  set pins_y 0
  foreach bit $bits {
    foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      lassign [port_centre $port] x y
      incr pins_x $x
      incr pins_y $y
    }
  }
  set centre_x [expr {$pins_x / (2 * $chain_count)}]
  set centre_y [expr {$pins_y / (2 * $chain_count)}]
  set members [by_angle $members $centre_x $centre_y]
  for {set index 0} {$index < $chain_count} {incr index} {
    set sector [lrange $members [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
    set middle [expr {[llength $sector] / 2}]
    set out [serpentine [lrange $sector 0 [expr {$middle - 1}]] $centre_x $centre_y $ring]
    set back [lreverse [serpentine [lrange $sector $middle end] $centre_x $centre_y $ring]]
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

# The RTL ties the top's scan outputs low and leaves its scan inputs unread.
# Each port leaves its net, which goes with its tie cell.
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

set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s %10s %10s %-13s %-13s  %s" chain clock flops inverting wire_um input output "first and last flop"]
foreach chain $chains {
  lassign $chain bit clock members
  set in_port "scan_in\[$bit\]"
  set out_port "scan_out\[$bit\]"
  clear_port $in_port
  clear_port $out_port

  # input buffer at the pin, then flop to flop
  lassign [port_centre $in_port] x y
  set buffer [place_buffer scan_chain_${bit}_in_buffer $port_buffer $x $y]
  set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
  [$block findBTerm $in_port] connect $port_net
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

  # output buffer beside the last flop, which keeps the pin's load off it
  set buffer [place_buffer scan_chain_${bit}_out_buffer $port_buffer $last_x $last_y]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
  [$buffer findITerm Y] connect $port_net
  [$block findBTerm $out_port] connect $port_net
  lassign [port_centre $out_port] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set length [llength $members]
  puts $report [format "%-6d %-5s %6d %10s %10.1f %-13s %-13s  %s %s" $bit $clock $length [expr {$length % 2 ? "yes" : "no"}] \
    [expr {double($wire) / $dbu}] $in_port $out_port [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts "scan_stitch: chain $bit on $clock, $length flops, [format %.1f [expr {double($wire) / $dbu}]] um from $in_port to $out_port"
}
close $report

# Scan enable, buffered in groups of 24 pins in location order, level by level
# up to the port's buffer. The enable of the tiles and of the tile clock gates
# stays on the port's net.
set enable_net {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq {}} {
  set enable_net [[$block findBTerm scan_en] getNet]
}
set enable_fanout 24
set sinks {}
dict for {clock members} $flops_by_clock {
  foreach flop $members {
    lappend sinks [list [[lindex $flop 0] findITerm SE] {*}[lrange $flop 1 2]]
  }
}
lassign [port_centre scan_en] centre_x centre_y
set sinks [serpentine $sinks $centre_x $centre_y $ring]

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

global_connect
write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
