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

# scan flops
set flops {}
set roots {}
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
  if {$root ni $roots} {
    lappend roots $root
  }
  lappend flops [list $inst {*}[centre $inst]]
}
if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
  error "scan_stitch: scan flops on clocks {$roots}, one clock port expected"
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan_stitch: $count scan flops for $scan_chains chains"
}

# Chains take vertical strips of equal flop count, west to east. Each runs
# north through the western half of its strip and back south through the
# eastern half, in bands of eight rows crossed in alternate directions, so
# that it starts and ends at the south edge, where the scan pins are.
set band [expr {round(8 * $row_height * $dbu)}]

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {$y / $band}]
    lappend keyed [list $item $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap record $keyed {lindex $record 0}
}

set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set middle [expr {[llength $strip] / 2}]
  set north [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band]
  set south [lreverse [serpentine [lrange $strip $middle end] $band]]
  lappend chains [concat $north $south]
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

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %6s %10s %10s  %s" chain flops inverting wire_um "first and last flop"]
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # input buffer at the pin, then flop to flop
  lassign [port_centre $in_port] x y
  set buffer [place_buffer scan_chain_${chain}_in_buffer $port_buffer $x $y]
  [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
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

  # The RTL ties scan_out low. The port leaves its tie net for an output
  # buffer beside the last flop, which keeps the pin's load off that flop.
  set bterm [$block findBTerm $out_port]
  set tie [$bterm getNet]
  $bterm disconnect
  if {$tie ne "NULL" && $tie ni $tie_nets} {
    lappend tie_nets $tie
  }
  set buffer [place_buffer scan_chain_${chain}_out_buffer $port_buffer $last_x $last_y]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_chain_${chain}_out]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  lassign [port_centre $out_port] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set length [llength $members]
  puts $report [format "%-6d %6d %10s %10.1f  %s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
    [expr {double($wire) / $dbu}] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts "scan_stitch: chain $chain, $length flops, [format %.1f [expr {double($wire) / $dbu}]] um from $in_port to $out_port"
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
# level by level up to the port. The clock gates' test enables, already on
# scan_en, join the scan flops in the same tree.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout 24
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
  $iterm disconnect
}
foreach flop $flops {
  lappend sinks [list [[lindex $flop 0] findITerm SE] {*}[lrange $flop 1 2]]
}

# eight strips, crossed north and south in turn, each in bands of eight rows
set sinks [lsort -integer -index 1 $sinks]
set ordered {}
set strips 8
for {set strip 0} {$strip < $strips} {incr strip} {
  set members [lrange $sinks [expr {$strip * [llength $sinks] / $strips}] [expr {($strip + 1) * [llength $sinks] / $strips - 1}]]
  set members [serpentine $members $band]
  lappend ordered {*}[expr {$strip % 2 ? [lreverse $members] : $members}]
}
set sinks $ordered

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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  [$block findNet scan_chain_${chain}_out] rename "scan_out\[$chain\]"
}

global_connect
write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
