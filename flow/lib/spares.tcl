source flow/lib/common.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(SPARE_STEP)] ? $::env(SPARE_STEP) : "add"}]

# One group: kind, master before its threshold suffix, count. Instances are
# spare_K_KIND_N, and the ties drive nets spare_K_low_0 and spare_K_low_1,
# since a net named like its cell would clash with it in Verilog.
set spare_recipe {
  nand2 NAND2x1 4
  nor2 NOR2x1 4
  inv INVx1 4
  buf BUFx2 2
  aoi21 AOI21x1 2
  oai21 OAI21x1 2
  xor2 XOR2x1 1
  ao22 AO22x1 1
  flop SDFHx1 2
  tie TIELOx1 2
}
set spare_rows 4
set spare_reach 30

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc spare_insts {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}
}

# cell area without taps, fill, decap and blocks
proc level_cells {} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  list $cells $area
}

# The stitcher connects the spare flops' scan pins, which a dont_touch flop
# refuses (ODB-0369), so a second run after it protects them and reads back
# the flags that the first run wrote.
if {$step eq "protect"} {
  set flops [spare_insts spare_*_flop_*]
  foreach flop $flops {
    foreach pin {CLK D SI SE QN} {
      if {[[$flop findITerm $pin] getNet] eq "NULL"} {
        error "spares: [$flop getName] has no net on $pin"
      }
    }
    if {![string match spare_*_low_* [[[$flop findITerm D] getNet] getName]]} {
      error "spares: [$flop getName] D is not on its group's tie net"
    }
    $flop setDoNotTouch 1
  }
  set others [lmap inst [spare_insts spare_*] {expr {$inst in $flops ? [continue] : $inst}}]
  set tie_nets [lmap net [$block getNets] {expr {[string match spare_*_low_* [$net getName]] ? $net : [continue]}}]
  foreach object [concat $others $tie_nets] {
    if {![$object isDoNotTouch]} {
      error "spares: [$object getName] lost its dont_touch"
    }
  }
  foreach inst [spare_insts spare_*] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "spares: [$inst getName] is [$inst getPlacementStatus]"
    }
  }
  puts "spares: [llength $flops] flops stitched on SI, SE and QN and set dont_touch; dont_touch read back on [llength $others] gates and ties and [llength $tie_nets] tie nets"
  write_db $::env(OUTPUT_DB).partial
  file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
  exit
}

if {[llength [spare_insts spare_*]] > 0} {
  error "spares: the database has spare cells already"
}
lassign [level_cells] level_cell_count level_area

# group shape: the recipe's cells in rows of about equal width, widest first
set shape {}
for {set row 0} {$row < $spare_rows} {incr row} {
  lappend shape {}
  set shape_width($row) 0
}
set members {}
foreach {kind name count} $spare_recipe {
  set master [$db findMaster [primary_cell $name $vt_list]]
  if {$master eq "NULL"} {
    error "spares: no master [primary_cell $name $vt_list]"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index $master [$master getWidth]]
  }
}
foreach member [lsort -integer -decreasing -index 2 $members] {
  set narrowest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {$shape_width($row) < $shape_width($narrowest)} {
      set narrowest $row
    }
  }
  lset shape $narrowest [concat [lindex $shape $narrowest] [list $member]]
  incr shape_width($narrowest) [lindex $member 2]
}
set shape_x [tcl::mathfunc::max {*}[lmap row [array names shape_width] {set shape_width($row)}]]

# rows by height, and the fixed objects in each: taps, blocks, blockages
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set row_ys [lsort -integer [dict keys $rows]]
set obstacles [dict create]
proc add_obstacle {x1 y1 x2 y2} {
  global obstacles row_ys row_pitch
  set index [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$y1 - $row_pitch + 1}]])}]
  foreach y [lrange $row_ys $index end] {
    if {$y >= $y2} break
    if {$y + $row_pitch > $y1} {
      dict lappend obstacles $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A group's rows are laid from one anchor site, each cell stepping past any
# fixed object in its way. Returns the cells' places, or nothing where the
# rows run out or a row would stray more than two taps' width.
set spare_slack [expr {2 * [[$db findMaster [primary_cell TAPCELL $vt_list]] getWidth]}]
proc lay_out {x0 y0} {
  global shape rows obstacles row_pitch shape_x spare_slack
  set places {}
  set j 0
  foreach members $shape {
    set y [expr {$y0 + $j * $row_pitch}]
    incr j
    if {![dict exists $rows $y]} {
      return {}
    }
    set segment {}
    foreach candidate [dict get $rows $y] {
      lassign $candidate xa xb
      if {$x0 >= $xa && $x0 < $xb} {
        set segment $candidate
      }
    }
    if {$segment eq {}} {
      return {}
    }
    lassign $segment xa xb orient site
    set cursor [expr {$xa + (($x0 - $xa + $site - 1) / $site) * $site}]
    set blocked [expr {[dict exists $obstacles $y] ? [dict get $obstacles $y] : {}}]
    foreach member $members {
      set width [lindex $member 2]
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $blocked {
          lassign $interval bx1 bx2
          if {$cursor < $bx2 && $cursor + $width > $bx1} {
            set cursor [expr {$xa + (($bx2 - $xa + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$cursor + $width > $xb || $cursor + $width - $x0 > $shape_x + $spare_slack} {
        return {}
      }
      lappend places [list $member $cursor $y $orient]
      set cursor [expr {$cursor + $width}]
    }
  }
  return $places
}

# the legal layout nearest a centre point, searched over 40 rows and 15 um either side
proc nearest_layout {x y} {
  global row_ys row_pitch shape_x spare_rows dbu
  set x0 [expr {round($x - $shape_x / 2.0)}]
  set y0 [expr {round($y - $spare_rows * $row_pitch / 2.0)}]
  set index [lsearch -sorted -integer -bisect $row_ys $y0]
  set step [expr {round(0.216 * $dbu)}]
  set candidates {}
  for {set k -40} {$k <= 40} {incr k} {
    set row_y [lindex $row_ys [expr {$index + $k}]]
    if {$row_y eq ""} continue
    for {set d -70} {$d <= 70} {incr d} {
      lappend candidates [list [expr {abs($row_y - $y0) + abs($d * $step)}] [expr {$x0 + $d * $step}] $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set places [lay_out [lindex $candidate 1] [lindex $candidate 2]]
    if {$places ne {}} {
      return $places
    }
  }
  error "spares: no legal place for a group near [microns $x] [microns $y] um"
}

# Grid points: a square grid over the core, or for a level with blocks, rows
# of points along the south strip, the spine and the north strip over the
# whole core width, the west region and east strip between them, and one
# point per block row in each channel between block columns, level with the
# link pins that face it, midway between the bands where the pins' span
# allows. The channels set the pitch of the
# rows of points, and the bands the pitch of the columns, each the largest
# whole fraction of that period within the region's pitch, so that the
# points line up with the channels and the bands.
set core [$block getCoreArea]
set points {}
proc lattice {anchor period pitch low high} {
  global dbu
  set step [expr {$period / ceil($period / double($pitch * $dbu))}]
  set first [expr {int(ceil(($low - $anchor) / $step))}]
  set positions {}
  for {set k $first} {$anchor + $k * $step <= $high} {incr k} {
    lappend positions [expr {round($anchor + $k * $step)}]
  }
  return $positions
}
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $blocks] == 0} {
  set side_x [expr {[$core dx] / double($spare_grid)}]
  set side_y [expr {[$core dy] / double($spare_grid)}]
  for {set j 0} {$j < $spare_grid} {incr j} {
    for {set i 0} {$i < $spare_grid} {incr i} {
      lappend points [list core [expr {round([$core xMin] + ($i + 0.5) * $side_x)}] [expr {round([$core yMin] + ($j + 0.5) * $side_y)}]]
    }
  }
} else {
  set columns {}
  set block_rows {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend block_rows [list [$box yMin] [$box yMax]]
  }
  set columns [lsort -integer -index 0 -unique $columns]
  set block_rows [lsort -integer -index 0 -unique $block_rows]
  if {[llength $columns] < 2 || [llength $block_rows] != 2} {
    error "spares: [llength $columns] block columns and [llength $block_rows] block rows, two rows and at least two columns expected"
  }
  set channel_xs [lmap left [lrange $columns 0 end-1] right [lrange $columns 1 end] {expr {([lindex $left 1] + [lindex $right 0]) / 2}}]
  set column_period [expr {([lindex $channel_xs end] - [lindex $channel_xs 0]) / double([llength $channel_xs] - 1)}]
  if {[llength $channel_xs] == 1} {
    set column_period [expr {double([lindex $columns 1 0] - [lindex $columns 0 0])}]
  }
  set south_y [expr {([$core yMin] + [lindex $block_rows 0 0]) / 2}]
  set spine_y [expr {([lindex $block_rows 0 1] + [lindex $block_rows 1 0]) / 2}]
  set north_y [expr {([lindex $block_rows 1 1] + [$core yMax]) / 2}]
  foreach {region y} [list south $south_y spine $spine_y north $north_y] {
    foreach x [lattice [lindex $channel_xs 0] $column_period [dict get $spare_pitch $region] [$core xMin] [$core xMax]] {
      lappend points [list $region $x $y]
    }
  }
  set west_x [expr {([$core xMin] + [lindex $columns 0 0]) / 2}]
  set east_x [expr {([lindex $columns end 1] + [$core xMax]) / 2}]
  foreach {region x} [list west $west_x east $east_x] {
    foreach {low high} [list $south_y $spine_y $spine_y $north_y] {
      foreach y [lattice $low [expr {double($high - $low)}] [dict get $spare_pitch $region] [expr {$low + 1}] [expr {$high - 1}]] {
        lappend points [list $region $x $y]
      }
    }
  }
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] x $channel_xs {
    foreach row $block_rows {
      set ys {}
      foreach inst $blocks {
        set box [$inst getBBox]
        if {[$box yMin] != [lindex $row 0]} continue
        if {[$box xMax] == [lindex $left 1]} {
          set side e_*
        } elseif {[$box xMin] == [lindex $right 0]} {
          set side w_*
        } else {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[string match $side [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
          }
        }
      }
      if {[llength $ys] == 0} {
        error "spares: no link pins face the channel at [microns $x] um"
      }
      set middle [expr {[lindex $row 0] > $spine_y ? ($spine_y + $north_y) / 2 : ($south_y + $spine_y) / 2}]
      set y [expr {min(max($middle, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      lappend points [list channel $x $y]
    }
  }
}

# registers and the clock port that each is clocked from
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set box [$inst getBBox]
  lappend registers [list $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_clock {x y} {
  global registers
  set best {}
  foreach register $registers {
    lassign $register clock rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $clock]
    }
  }
  set port [clock_root [lindex $best 1]]
  if {$port eq ""} {
    error "spares: the register nearest [microns $x] [microns $y] um has no clock port"
  }
  return $port
}

# groups: cells placed and fixed, inputs and flop data on the group's ties
set group 0
set group_boxes {}
set by_clock [dict create]
# A point in a keep-out gives way to one at each side of it along its band.
set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
set clear_points {}
foreach point $points {
  lassign $point region x y
  set moved 0
  foreach bounds $keepouts {
    if {$x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax]} {
      lappend clear_points [list $region [expr {[$bounds xMin] - $shape_x / 2 - $row_pitch}] $y] \
                           [list $region [expr {[$bounds xMax] + $shape_x / 2 + $row_pitch}] $y]
      set moved 1
    }
  }
  if {!$moved} {
    lappend clear_points $point
  }
}
set points $clear_points

foreach point $points {
  lassign $point region x y
  set places [nearest_layout $x $y]
  set cells [dict create]
  set box {}
  foreach place $places {
    lassign $place member cell_x cell_y orient
    lassign $member suffix master width
    set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    dict set cells $suffix $inst
    set bounds [$inst getBBox]
    add_obstacle [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]
    if {$box eq {}} {
      set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$bounds xMin])}] [expr {min($y1, [$bounds yMin])}] \
                  [expr {max($x2, [$bounds xMax])}] [expr {max($y2, [$bounds yMax])}]]
  }
  lappend group_boxes $box

  set ties {}
  foreach suffix {tie_0 tie_1} {
    set net [odb::dbNet_create $block spare_${group}_low_[string index $suffix end]]
    [[dict get $cells $suffix] findITerm L] connect $net
    lappend ties $net
  }
  set inputs {}
  dict for {suffix inst} $cells {
    if {[string match tie_* $suffix]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[string match flop_* $suffix] && [$mterm getName] ne "D"} continue
      lappend inputs $iterm
    }
  }
  set half [expr {([llength $inputs] + 1) / 2}]
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index >= $half}]]
    incr index
  }

  lassign $box x1 y1 x2 y2
  set port [nearest_clock [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set clock_net [[$block findBTerm $port] getNet]
  foreach suffix {flop_0 flop_1} {
    [[dict get $cells $suffix] findITerm CLK] connect $clock_net
  }
  dict incr by_clock $port
  puts [format "spares: group %d (%s) at %.2f %.2f um, %.2f x %.2f um, flops on %s, ties drive %d and %d pins" \
    $group $region [microns $x1] [microns $y1] [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] \
    $port $half [expr {[llength $inputs] - $half}]]
  incr group
}
if {$group != $spare_group_count} {
  error "spares: $group groups placed, the setup gives $spare_group_count"
}

# Supplies first: a dont_touch cell is left out of global connection.
global_connect
set protected 0
foreach inst [spare_insts spare_*] {
  if {[string match spare_*_flop_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr protected
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Reach: the Manhattan distance from a cell centre to the nearest group's
# box, over every cell of the level and over every place a cell centre can
# take in the rows.
proc reach {x y} {
  global group_boxes
  set best inf
  foreach box $group_boxes {
    lassign $box x1 y1 x2 y2
    set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
# Global placement leaves some cells over the blocks, which legalization
# moves out; those are left out here.
set block_boxes [lmap inst $blocks {$inst getBBox}]
set worst_cell 0
set worst_cell_at {}
set over_blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach bounds $block_boxes {
    if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
      set over 1
    }
  }
  if {$over} {
    incr over_blocks
    continue
  }
  set distance [reach $x $y]
  if {$distance > $worst_cell} {
    set worst_cell $distance
    set worst_cell_at [list $x $y]
  }
}

# Along a row the reach is the least of one V per group, so its maximum lies
# at a row end or where a rising and a falling side of two groups cross.
set worst_row 0
set worst_row_at {}
set limit [expr {2 * $spare_reach * $dbu}]
foreach y $row_ys {
  set centre_y [expr {$y + $row_pitch / 2}]
  set near {}
  foreach box $group_boxes {
    lassign $box x1 y1 x2 y2
    set dy [expr {max(0, $y1 - $centre_y, $centre_y - $y2)}]
    if {$dy < $limit} {
      lappend near [list $x1 $x2 $dy]
    }
  }
  foreach segment [dict get $rows $y] {
    lassign $segment xa xb
    set xs [list $xa $xb]
    foreach g $near {
      foreach h $near {
        set x [expr {([lindex $h 2] - [lindex $g 2] + [lindex $h 0] + [lindex $g 1]) / 2.0}]
        if {$x > $xa && $x < $xb} {
          lappend xs $x
        }
      }
    }
    foreach x $xs {
      set best inf
      foreach g $near {
        lassign $g x1 x2 dy
        set best [expr {min($best, $dy + max(0, $x1 - $x, $x - $x2))}]
      }
      if {$best > $worst_row} {
        set worst_row $best
        set worst_row_at [list $x $centre_y]
      }
    }
  }
}

set spares [spare_insts spare_*]
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cells [llength $spares]
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the level's %d cells and %.2f%% of its %.1f um2 of cell area (blocks, taps and fill aside)" \
  $group $cells $spare_area [expr {100.0 * $cells / ($level_cell_count + $cells)}] [expr {$level_cell_count + $cells}] \
  [expr {100.0 * $spare_area / ($level_area + $spare_area)}] [expr {$level_area + $spare_area}]]
puts "spares: flops by clock: [join [lmap {port count} $by_clock {string cat "$port " [expr {2 * $count}]}] {, }]"
puts [format "spares: worst reach %.1f um over the level's cells (at %.1f %.1f um, %d cells over blocks left out) and %.1f um over the rows (at %.1f %.1f um), limit %d um" \
  [microns $worst_cell] {*}[lmap value $worst_cell_at {microns $value}] $over_blocks \
  [microns $worst_row] {*}[lmap value $worst_row_at {microns $value}] $spare_reach]
puts "spares: dont_touch on $protected gates and ties and [expr {2 * $group}] tie nets; the flops take it after stitching"
if {$worst_row > $spare_reach * $dbu} {
  error "spares: a cell in the rows could lie [format %.1f [microns $worst_row]] um from every group"
}

write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
