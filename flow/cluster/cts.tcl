source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
source flow/cluster/load.tcl
load_cluster_stage 3_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# The tile's timing model carries its own tree as the clock pin's minimum and
# maximum clock tree path (ps), and its arcs count from the pin. A view of the
# placed tile has ideal clocks: its arcs count from ideal registers, its
# minimum path is 0 and its maximum is not a tree, so its insertion counts 0.
proc tile_insertion {corner pin} {
  global tile_liberty
  set channel [open $tile_liberty($corner,late)]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines "^\\s*pin\\(\"?$pin\"?\\)"]
  if {$start < 0} {
    error "cts: no pin $pin in $tile_liberty($corner,late)"
  }
  set path(min) ""
  set path(max) ""
  set side ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\s*pin\(} $line]} break
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} continue
    if {$side ne "" && $path($side) eq "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
      set path($side) $value
    }
  }
  if {$path(min) eq "" || $path(max) eq ""} {
    error "cts: no clock tree path on $pin in $tile_liberty($corner,late)"
  }
  if {$path(min) == 0} {
    return 0.0
  }
  expr {($path(min) + $path(max)) / 2.0}
}

# tile clock gates: the clock gates whose gated clock reaches a tile
set clock_net [[$block findBTerm $clock_port] getNet]
set tile_gates {}
set tile_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend tile_gates $inst
      lappend tile_clock_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
}
if {[llength $tile_gates] != 8} {
  error "cts: [llength $tile_gates] tile clock gates found, 8 expected"
}
set tile_pin [lindex [split [lindex $tile_clock_pins 0] /] 1]
foreach corner {slow fast} {
  set insertion($corner) [tile_insertion $corner $tile_pin]
  puts "cts: tile insertion delay at $corner [format %.1f $insertion($corner)] ps"
}

# The clock splits at the port into branches, each with a tree of its own:
# one to the tile clock gates, and one to the top's registers in each region
# around the tile array, so that the sparse strips do not hang off the tree
# of the dense west end.
set array_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$array_box eq {}} {
    set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $array_box x1 y1 x2 y2
  set array_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}

proc region {inst} {
  global array_box
  lassign $array_box x1 y1 x2 y2
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x1} { return west }
  if {$x > $x2} { return east }
  if {$y > $y2} { return north }
  if {$y < $y1} { return south }
  return spine
}

# Each tile's control registers (clock enable, reset, ring and isolation
# enables) and the tile clock gates lie too thinly along the spine for the
# tree builder, which served them by leaf nets of up to 150 um and clock
# slews of 200 ps. They are clocked from a trunk of their own below.
proc tile_control {inst} {
  global tile_control_registers
  set name [string map {\\ ""} [$inst getName]]
  foreach base $tile_control_registers {
    if {[string first "$base\[" $name] == 0 && [scan [string range $name [string length $base] end] {[%d]} index] == 1} {
      return $index
    }
  }
  return -1
}

# The tree connects the spare flops' clock pins and hold repair buffers their
# scan inputs, and a dont_touch flop refuses both (ODB-0369, ODB-0370,
# RSZ-3009), so the flops are free from here until the finishing stage.
# Being fixed, and of SDF* masters, which are dont_use, they are neither
# moved nor resized meanwhile. They get a branch of their own below.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set port_box [[$block findBTerm $clock_port] getBBox]
set root_master [$db findMaster $clock_root_buffer]
set branches {tiles west north south east spine controls spares}
foreach branch $branches {
  set root($branch) [odb::dbInst_create $block $root_master clock_${branch}_root]
  place_near $root($branch) [$port_box xMax] [$port_box yMin]
  [$root($branch) findITerm A] connect $clock_net
  set branch_net($branch) [odb::dbNet_create $block clock_$branch]
  [$root($branch) findITerm Y] connect $branch_net($branch)
  set sinks($branch) 0
}
set roots [lmap branch $branches {set root($branch)}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $roots} continue
  if {$inst in $tile_gates} {
    set branch tiles
  } elseif {[string match spare_*_flop_* [$inst getName]]} {
    set branch spares
  } elseif {[tile_control $inst] >= 0} {
    set branch controls
  } else {
    set branch [region $inst]
  }
  set branch_of([$inst getName]) $branch
  incr sinks($branch)
  $iterm disconnect
  $iterm connect $branch_net($branch)
}
foreach branch $branches {
  puts "cts: branch $branch, $sinks($branch) sinks"
  if {$sinks($branch) == 0} {
    odb::dbInst_destroy $root($branch)
    odb::dbNet_destroy $branch_net($branch)
  }
}
set branches [lmap branch $branches {expr {$sinks($branch) ? $branch : [continue]}}]

# The tile clock gates are clocked by a balanced binary trunk over the four
# tile columns, with one tap a column between its two tiles' clock gates and
# no wire longer than the trunk segment. Each column's control registers hang
# on that tap behind a root of their own, so that they share the tiles' clock
# path up to the tap and paths between them and the tiles see on-chip
# variation only after it; their delay chains bring them to the mean. A
# tile's control registers are moved to its clock gate.
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $clock_root_buffer]
set trunk_prefix clock_tiles_trunk
set trunk_count 0

# A trunk buffer that would stand on a tile or in the keep-out goes just
# outside the nearest edge.
set obstacles [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set obstacle_moves 0

proc outside_obstacles {x y} {
  global obstacles obstacle_moves dbu
  foreach box $obstacles {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    incr obstacle_moves
  }
  list $x $y
}

proc trunk_buffer {x y input} {
  global block trunk_master trunk_count trunk_prefix
  set buffer [odb::dbInst_create $block $trunk_master ${trunk_prefix}_$trunk_count]
  place_near $buffer {*}[outside_obstacles [expr {round($x)}] [expr {round($y)}]]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${trunk_prefix}_net_$trunk_count]
  [$buffer findITerm Y] connect $net
  incr trunk_count
  return $net
}

proc trunk_wire {input x0 y0 x y} {
  global trunk_segment dbu
  set length [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  set pieces [expr {max(1, int(ceil($length / $trunk_segment)))}]
  for {set k 1} {$k <= $pieces} {incr k} {
    set input [trunk_buffer [expr {$x0 + ($x - $x0) * $k / $pieces}] [expr {$y0 + ($y - $y0) * $k / $pieces}] $input]
  }
  return $input
}

proc trunk_tree {input x0 y0 taps} {
  set x [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 0}]] / double([llength $taps])}]
  set y [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 1}]] / double([llength $taps])}]
  set net [trunk_wire $input $x0 $y0 $x $y]
  if {[llength $taps] == 1} {
    foreach iterm [lindex $taps 0 2] {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $taps] / 2}]
  trunk_tree $net $x $y [lrange $taps 0 [expr {$half - 1}]]
  trunk_tree $net $x $y [lrange $taps $half end]
}

foreach gate $tile_gates pin $tile_clock_pins {
  regexp {g_tile\[([0-9]+)\]} [string map {\\ ""} [$gate getName]] -> index
  regexp {u_tile_r[0-9]+c([0-9]+)} $pin -> column
  set gate_of_tile($index) $gate
  set column_of_tile($index) $column
  lappend column_gates($column) $gate
}
foreach iterm [$branch_net(controls) getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} continue
  lassign [$gate_of_tile([tile_control $inst]) getLocation] x y
  place_near $inst $x $y
  lappend column_controls($column_of_tile([tile_control $inst])) $iterm
}
odb::dbInst_destroy $root(controls)
odb::dbNet_destroy $branch_net(controls)
set branches [lmap branch $branches {expr {$branch eq "controls" ? [continue] : $branch}}]

set taps {}
for {set column 0} {$column < 4} {incr column} {
  set xs {}
  set ys {}
  foreach gate $column_gates($column) {
    lassign [$gate getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

  set branch controls_$column
  set root($branch) [odb::dbInst_create $block $root_master clock_${branch}_root]
  place_near $root($branch) [expr {round($x)}] [expr {round($y)}]
  set branch_net($branch) [odb::dbNet_create $block clock_$branch]
  [$root($branch) findITerm Y] connect $branch_net($branch)
  foreach iterm $column_controls($column) {
    $iterm disconnect
    $iterm connect $branch_net($branch)
    set branch_of([[$iterm getInst] getName]) $branch
  }
  puts "cts: branch $branch, [llength $column_controls($column)] sinks on the tap of column $column"
  lappend branches $branch

  set tap_sinks [lmap gate $column_gates($column) {$gate findITerm CLK}]
  lappend tap_sinks [$root($branch) findITerm A]
  lappend taps [list $x $y $tap_sinks]
}
lassign [$root(tiles) getLocation] x0 y0
trunk_tree $branch_net(tiles) $x0 $y0 $taps
puts "cts: $trunk_count trunk buffers for the tile clock gates, $obstacle_moves moved off a tile or the keep-out"

# The spare flops' branch is a trunk too. Half the groups lie 24 to 132 um
# from any leaf buffer of the region branches, and both those branches and
# a tree of their own served them by long leaf nets, with clock slews up to
# 200 ps.
# The groups are halved across the wider side of their spread until one is
# left, each half branching at its group nearest the half's centre, so
# every group ends at a buffer of its own beside it.
proc spare_tree {input x0 y0 taps} {
  set xs [lmap tap $taps {lindex $tap 0}]
  set ys [lmap tap $taps {lindex $tap 1}]
  set x_centre [expr {[tcl::mathop::+ {*}$xs] / double([llength $taps])}]
  set y_centre [expr {[tcl::mathop::+ {*}$ys] / double([llength $taps])}]
  set distances [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x_centre) + abs([lindex $tap 1] - $y_centre)}] $tap}]
  lassign [lindex [lsort -real -index 0 $distances] 0 1] x y
  set net [trunk_wire $input $x0 $y0 $x $y]
  if {[llength $taps] == 1} {
    foreach iterm [lindex $taps 0 2] {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set taps [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $taps]
  set half [expr {[llength $taps] / 2}]
  spare_tree $net $x $y [lrange $taps 0 [expr {$half - 1}]]
  spare_tree $net $x $y [lrange $taps $half end]
}

set spare_sinks [dict create]
foreach iterm [$branch_net(spares) getITerms] {
  if {[$iterm isOutputSignal]} continue
  dict lappend spare_sinks [lindex [split [[$iterm getInst] getName] _] 1] $iterm
}
set spare_taps [lmap {group flops} $spare_sinks {concat [[[lindex $flops 0] getInst] getLocation] [list $flops]}]
set trunk_prefix clock_spares_trunk
set trunk_count 0
lassign [$root(spares) getLocation] x0 y0
set obstacle_moves 0
spare_tree $branch_net(spares) $x0 $y0 $spare_taps
puts "cts: $trunk_count trunk buffers for [llength $spare_taps] spare groups, $obstacle_moves moved off a tile or the keep-out"

# The other branches are built without sink clustering, as in the tile. The
# nets behind the tile clock gates each drive one tile pin and need no tree.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
set pclk_net [[[$block findBTerm pclk] getNet] getName]
set tree_branches [lmap branch $branches {expr {$branch in {tiles spares} || [string match controls_* $branch] ? [continue] : "clock_$branch"}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [concat $tree_branches $pclk_net] \
  -repair_clock_nets -apply_ndr none
release_regions
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc_file
free_test_inputs
estimate_parasitics -placement

# Mean arrival of each branch at the slow corner (ps): its registers, or for
# the tiles their clock pins plus the tiles' insertion delay.
proc branch_arrivals {} {
  global clock_port tile_clock_pins insertion branch_of
  lassign [::clock_arrival::measure $clock_port] clock pins means
  set sum [dict create]
  set count [dict create]
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![info exists branch_of($name)]} continue
    dict incr count $branch_of($name)
    dict set sum $branch_of($name) [expr {[dict get $corners slow] * 1e12 + ([dict exists $sum $branch_of($name)] ? [dict get $sum $branch_of($name)] : 0)}]
  }
  set total 0.0
  foreach name $tile_clock_pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e12}]
  }
  set arrivals [dict create tiles [expr {$total / [llength $tile_clock_pins] + $insertion(slow)}]]
  dict for {branch value} $sum {
    dict set arrivals $branch [expr {$value / [dict get $count $branch]}]
  }
  return $arrivals
}

proc report_branches {stage} {
  set line {}
  dict for {branch arrival} [branch_arrivals] {
    lappend line "$branch [format %.1f $arrival]"
  }
  puts "$stage: branch arrivals at slow (ps): [join $line {, }]"
}

# Every branch is brought to the latest: the earlier ones get delay buffers
# behind their roots, then the buffer nearest each root takes the drive that
# leaves the branch closest. A view of the placed tile also gives its pin the
# load of an unbuffered clock net, so the tiles are left out of the balance
# until the tile is routed.
set balanced [expr {$insertion(slow) > 0 ? $branches : [lrange $branches 1 end]}]
# The control registers hang behind the tiles' trunk, so any delay added to
# the tiles moves them too. They and the spare flops are balanced once the
# other branches have settled, and never set the target.
proc balance_coarse {branches leading} {
  global root clock_delay_step clock_delay_limit
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [branch_arrivals]
    set target [tcl::mathfunc::max {*}[lmap branch $leading {dict get $arrivals $branch}]]
    set changed 0
    foreach branch $branches {
      set count [expr {int(round(($target - [dict get $arrivals $branch]) / $clock_delay_step))}]
      if {$count > 0 && [clock_delay_count clock_delay] + $count <= $clock_delay_limit} {
        add_clock_delay $root($branch) $count clock_delay
        set changed 1
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
}
set leading [lmap branch $balanced {expr {[string match controls_* $branch] || $branch eq "spares" ? [continue] : $branch}}]
set following [lmap branch $balanced {expr {[string match controls_* $branch] || $branch eq "spares" ? $branch : [continue]}}]
report_branches cts_built
balance_coarse $leading $leading
balance_coarse $following $leading
report_branches cts_coarse

# fine step: the drive of the first delay buffer of each branch
proc branch_distance {branch target} {
  estimate_parasitics -placement
  expr {abs([dict get [branch_arrivals] $branch] - $target)}
}
set target [tcl::mathfunc::max {*}[lmap branch $leading {dict get [branch_arrivals] $branch}]]
foreach branch $balanced {
  set first [[[$root($branch) findITerm A] getNet] getFirstOutput]
  if {$first eq "NULL" || ![string match clock_delay_buffer_* [[$first getInst] getName]]} continue
  choose_drive [$first getInst] $clock_drives [list branch_distance $branch $target]
}
estimate_parasitics -placement
puts "cts: [clock_delay_count clock_delay] delay buffers"
report_branches cts_balanced
detailed_placement

# clock wires at double spacing
create_ndr -name clock_spacing \
  -spacing [list $min_clock_layer:$max_routing_layer *$clock_ndr_spacing]
assign_ndr -ndr clock_spacing -all_clocks

# The port delays follow the built tree: with the tree flag set, the SDC
# measures the mean arrival again and refers the ports to it.
read_sdc $sdc_file
free_test_inputs
estimate_parasitics -placement
report_branches 4_cts_tree
report_timing_summary 4_cts_tree

repair_with_margins
repair_scan_input_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_branches 4_cts
report_clock_arrival 4_cts
report_stage 4_cts
report_cells 4_cts
save_stage 4_cts
