# Decap cells of the first Vt go into the free row space before detailed
# routing: first beside the cells that drive clock nets, then among the cells
# of the given units, then elsewhere, until they take the given share of the
# free area. A class that the remaining budget cannot fill is thinned evenly
# along its rows. The cells stay PLACED, so that a later legalization may
# shift them to make room for new buffers.
proc place_decap {share units} {
  global vt_list row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {round($row_height * $dbu)}]
  set reach [expr {round($::decap_clock_reach * $dbu)}]

  # masters, widest first, in sites
  set masters {}
  foreach size {10 6 4 2 1} {
    set master [$db findMaster [primary_cell DECAPx$size $vt_list]]
    if {$master eq "NULL"} {
      error "decap: no master [primary_cell DECAPx$size $vt_list]"
    }
    lappend masters [list $master [expr {[$master getWidth] / $site}]]
  }
  set narrowest [lindex $masters end 1]
  set piece_width [expr {2 * [lindex $masters 0 1] * $site}]

  # rows by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # occupied spans of each row: placed cells, blocks, halos and placement blockages
  set taken [dict create]
  set clock_spans [dict create]
  set unit_spans [dict create]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    if {[[$inst getMaster] isBlock]} continue
    set drives_clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      dict lappend clock_spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        dict lappend unit_spans [$box yMin] [list [$box xMin] [$box xMax]]
        break
      }
    }
  }
  set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set y [expr {$y1 - (($y1 - $row_base) % $height)}]} {$y < $y2} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list $x1 $x2]
      }
    }
  }

  # A unit's span in a row runs from its first cell to its last, so that
  # repair buffers among its cells count as inside it.
  dict for {y spans} $unit_spans {
    set from [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set to [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    dict set unit_spans $y [list [list $from $to]]
  }

  # free gaps, cut into segments by the clock and unit spans, each segment
  # of one class: 0 beside a clock cell, 1 in a unit, 2 elsewhere
  set free_area 0
  set segments {{} {} {}}
  foreach y [lsort -integer [dict keys $rows]] {
    foreach row [dict get $rows $y] {
      lassign $row row_from row_to orient
      set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
      set gaps {}
      set x $row_from
      foreach span [concat $spans [list [list $row_to $row_to]]] {
        lassign $span from to
        set from [expr {max($row_from, min($row_to, $from - ($from - $row_from) % $site))}]
        if {$from > $x} {
          lappend gaps [list $x $from]
        }
        set to [expr {$to + ($site - ($to - $row_from) % $site) % $site}]
        set x [expr {max($x, $to)}]
      }
      set clock {}
      foreach near [list [expr {$y - $height}] $y [expr {$y + $height}]] {
        if {[dict exists $clock_spans $near]} {
          lappend clock {*}[dict get $clock_spans $near]
        }
      }
      set unit [expr {[dict exists $unit_spans $y] ? [dict get $unit_spans $y] : {}}]
      foreach gap $gaps {
        lassign $gap from to
        set free_area [expr {$free_area + ($to - $from) * $height}]
        set cuts [list $from $to]
        foreach span [concat $clock $unit] {
          foreach cut $span {
            set cut [expr {$row_from + (($cut - $row_from) / $site) * $site}]
            if {$cut > $from && $cut < $to} {
              lappend cuts $cut
            }
          }
        }
        set cuts [lsort -integer -unique $cuts]
        foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
          set middle [expr {($left + $right) / 2}]
          set class 2
          foreach span $unit {
            if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
              set class 1
            }
          }
          foreach span $clock {
            if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
              set class 0
            }
          }
          # long gaps in pieces, staggered row by row, so that a thinned
          # class spreads along them
          set piece $left
          set next [expr {$left + (($y - $row_base) / $height % 2 ? $piece_width / 2 : $piece_width)}]
          while {$piece < $right} {
            lset segments $class end+1 [list $piece [expr {min($right, $next)}] $y $orient]
            set piece $next
            incr next $piece_width
          }
        }
      }
    }
  }

  # classes in turn, each filled to the fraction of it that the budget
  # leaves; the carry spreads that fraction over gaps narrower than a cell
  set budget [expr {$share * $free_area}]
  set placed 0
  set area_by_class {0 0 0}
  foreach class {0 1 2} {
    set class_area 0
    foreach segment [lindex $segments $class] {
      lassign $segment from to
      set class_area [expr {$class_area + ($to - $from) * $height}]
    }
    if {$class_area == 0 || $budget <= 0} continue
    set fraction [expr {min(1.0, double($budget) / $class_area)}]
    set carry 0.0
    foreach segment [lindex $segments $class] {
      lassign $segment from to y orient
      set sites [expr {($to - $from) / $site}]
      set carry [expr {$carry + $fraction * $sites}]
      set room [expr {min($sites, int($carry + 1e-9))}]
      set x $from
      foreach entry $masters {
        lassign $entry master width
        while {$room >= $width} {
          set inst [odb::dbInst_create $block $master decap_$placed]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr placed
          set x [expr {$x + $width * $site}]
          set room [expr {$room - $width}]
          set carry [expr {$carry - $width}]
          set area [expr {$width * $site * $height}]
          set budget [expr {$budget - $area}]
          lset area_by_class $class [expr {[lindex $area_by_class $class] + $area}]
        }
      }
      if {$room < $narrowest} {
        set carry [expr {min($carry, double($narrowest))}]
      }
    }
  }
  global_connect
  check_placement -verbose

  # decap area on each supply net, read from the connections just made
  set by_net [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match decap_* [$inst getName]]} continue
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        error "decap: [$inst getName] pin [[$term getMTerm] getName] has no supply"
      }
      set name [$net getName]
      dict set by_net $name [expr {([dict exists $by_net $name] ? [dict get $by_net $name] : 0) + $area}]
    }
  }
  set um2 [expr {1.0 / $dbu / $dbu}]
  set rails [join [lmap net [lsort [dict keys $by_net]] {format "%s %.1f um2" $net [expr {[dict get $by_net $net] * $um2}]}] ", "]
  puts [format "decap: %d cells, %.1f um2, share %.3f of free area, per rail: %s" \
    $placed [expr {$total * $um2}] [expr {$total / $free_area}] $rails]
  puts [format "decap: %.1f um2 free, %.1f um2 beside clock cells, %.1f um2 in %s, %.1f um2 elsewhere" \
    [expr {$free_area * $um2}] [expr {[lindex $area_by_class 0] * $um2}] [expr {[lindex $area_by_class 1] * $um2}] \
    [expr {[llength $units] ? [join $units " "] : "no unit"}] [expr {[lindex $area_by_class 2] * $um2}]]
}

# reach of a clock cell's neighbourhood along its row and the rows beside it (um)
set decap_clock_reach 0.54
