set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tile"}]
if {$level ni {tile cluster}} {
  error "spare_groups: LEVEL is $level, not tile or cluster"
}
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/$level/final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "doc/spare_groups_$level.rst"}]
source flow/$level/setup.tcl

if {![file exists $input_db]} {
  error "spare_groups: no database $input_db"
}
read_db $input_db
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "spare_groups: $input_db holds [$block getName], not the $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# groups and their boxes
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  set group [scan $group %d]
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set groups $group flops {}
  }
  lassign [dict get $groups $group box] x1 y1 x2 y2
  dict set groups $group box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  if {$kind eq "flop"} {
    dict set groups $group flops [concat [dict get $groups $group flops] [list $inst]]
  }
}
if {[dict size $groups] == 0} {
  error "spare_groups: no spare cells in $input_db"
}
set indices [lsort -integer [dict keys $groups]]
if {[lindex $indices end] != [llength $indices] - 1} {
  error "spare_groups: groups [join $indices { }] are not numbered 0 to [expr {[llength $indices] - 1}]"
}

# The clock net of a flop and where it comes from: the port's own net before
# the tree, a leaf net of the port's tree after it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "spare_groups: [[$iterm getInst] getName]/CLK is open"
  }
  set leaf [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $leaf [$bterm getName] $depth]
      }
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} {
      error "spare_groups: clock net [$net getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      error "spare_groups: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "spare_groups: [$inst getName] has an open clock input"
    }
  }
  error "spare_groups: no clock port within 64 cells of $leaf"
}

# Regions as flow/lib/spares.tcl names them. The tile's groups sit on a square
# grid over the core, numbered by rows from the south-west. The cluster's are
# numbered south strip, spine, north strip, west region, east strip and
# channels, so the order of the regions found here must follow that.
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {$level eq "tile"} {
  set side_x [expr {[$core dx] / double($spare_grid)}]
  set side_y [expr {[$core dy] / double($spare_grid)}]
} else {
  set columns [lsort -integer -unique [lmap inst $blocks {[$inst getBBox] xMin}]]
  set row_boxes [lsort -integer -index 0 -unique [lmap inst $blocks {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  if {[llength $row_boxes] != 2 || [llength $columns] < 2} {
    error "spare_groups: [llength $columns] tile columns and [llength $row_boxes] tile rows, two rows and at least two columns expected"
  }
  lassign $row_boxes south_row north_row
  set west_edge [tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap inst $blocks {[$inst getBBox] xMax}]]
}
set region_order {south spine north west east channel}

proc tile_name {inst} {
  if {![regexp {r(\d+)c(\d+)$} [$inst getName] -> row column]} {
    error "spare_groups: tile [$inst getName] is named by no row and column"
  }
  list $row $column
}

proc region {group x y} {
  global level core side_x side_y spare_grid blocks south_row north_row west_edge east_edge
  if {$level eq "tile"} {
    set column [expr {min($spare_grid - 1, max(0, int(($x - [$core xMin]) / $side_x)))}]
    set row [expr {min($spare_grid - 1, max(0, int(($y - [$core yMin]) / $side_y)))}]
    if {$row * $spare_grid + $column != $group} {
      error "spare_groups: group $group lies in grid row $row, column $column"
    }
    return [list core "grid row $row, column $column"]
  }
  if {$y < [lindex $south_row 0]} {
    return {south south}
  }
  if {$y > [lindex $north_row 1]} {
    return {north north}
  }
  if {$y > [lindex $south_row 1] && $y < [lindex $north_row 0]} {
    return {spine spine}
  }
  if {$x < $west_edge} {
    return {west west}
  }
  if {$x > $east_edge} {
    return {east east}
  }
  set left {}
  set right {}
  foreach inst $blocks {
    set box [$inst getBBox]
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      error "spare_groups: group $group lies over [$inst getName]"
    }
    if {[$box xMax] < $x && ($left eq {} || [$box xMax] > [[$left getBBox] xMax])} {
      set left $inst
    }
    if {[$box xMin] > $x && ($right eq {} || [$box xMin] < [[$right getBBox] xMin])} {
      set right $inst
    }
  }
  if {$left eq {} || $right eq {}} {
    error "spare_groups: group $group lies in no channel"
  }
  lassign [tile_name $left] row left_column
  lassign [tile_name $right] - right_column
  return [list channel "channel, tile row $row, between columns $left_column and $right_column"]
}

# rows of the table
set table {}
set last_region 0
set leaf_count 0
set ports {}
foreach group $indices {
  lassign [dict get $groups $group box] x1 y1 x2 y2
  lassign [region $group [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] region place
  if {$level eq "cluster"} {
    set rank [lsearch $region_order $region]
    if {$rank < $last_region} {
      error "spare_groups: group $group is in the $region, after a group in the [lindex $region_order $last_region]"
    }
    set last_region $rank
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group flops]]
  if {[llength $flops] != 2} {
    error "spare_groups: group $group has [llength $flops] flops, not 2"
  }
  set nets {}
  set sources {}
  foreach flop $flops {
    lassign [clock_source [$flop findITerm CLK]] leaf port depth
    if {$leaf ni $nets} {
      lappend nets $leaf
    }
    set source [expr {$depth == 0 ? "port ``$port``" : "leaf of the ``$port`` tree"}]
    if {$source ni $sources} {
      lappend sources $source
    }
    if {$depth > 0} {
      incr leaf_count
    }
    if {$port ni $ports} {
      lappend ports $port
    }
  }
  lappend table [list $group $place \
    "[microns [expr {$x1 - [$die xMin]}]] to [microns [expr {$x2 - [$die xMin]}]]" \
    "[microns [expr {$y1 - [$die yMin]}]] to [microns [expr {$y2 - [$die yMin]}]]" \
    [join [lmap net $nets {string cat ``$net``}] ", "] [join $sources ", "]]
}

# the table as reStructuredText
set file [open $output.partial w]
puts $file ".. Generated by doc/spare_groups.tcl (make spare-tables) from $input_db; do not edit.\n"
puts $file ".. list-table::\n   :header-rows: 1\n"
set headings [list group region "x (um)" "y (um)" "flop clock net" "clock source"]
foreach row [concat [list $headings] $table] {
  puts $file "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    puts $file "     - $cell"
  }
}
close $file
file rename -force $output.partial $output
puts "spare_groups: $level, [llength $indices] groups from $input_db, [expr {2 * [llength $indices]}] flops on [join $ports {, }], $leaf_count on leaf nets, written to $output"
