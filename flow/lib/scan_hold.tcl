namespace eval scan_hold {
  # the buffer that repair_timing -hold takes
  variable buffer_cell BUFx2_ASAP7_75t_R
  variable hold_pattern {^(hold[0-9]+|scan_hold_[0-9]+)$}
  variable buffers_per_input 8
  variable reach_rows 40
}

proc scan_hold::buffer_master {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc scan_hold::scan_iterm {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match scan_in* $pin]
  }
  expr {$pin eq "SI" && [$master findMTerm SE] ne "NULL"}
}

proc scan_hold::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_hold::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_hold::sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The resizer refuses to buffer a pin of a dont_touch cell or net (RSZ-3017).
proc scan_hold::untouchable {iterm} {
  expr {[[$iterm getInst] isDoNotTouch] || ([$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch])}
}

# what a net reaches through buffers: scan, other or both
proc scan_hold::reach {net} {
  variable reached
  set key [$net getName]
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  dict set reached $key {0 0}
  set scan 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[buffer_master [$inst getMaster]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [reach [$output getNet]] below_scan below_other
      set scan [expr {$scan || $below_scan}]
      set other [expr {$other || $below_other}]
    } elseif {[scan_iterm $iterm]} {
      set scan 1
    } else {
      set other 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_out* [$bterm getName]]} {
      set scan 1
    } else {
      set other 1
    }
  }
  dict set reached $key [list $scan $other]
  return [list $scan $other]
}

proc scan_hold::shared {inst} {
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  expr {[lindex [reach [$output getNet]] 0] && [lindex [reach [$output getNet]] 1]}
}

# The hold buffers whose fan-out reaches scan and other inputs.
proc scan_hold::shared_buffers {} {
  variable hold_pattern
  variable reached [dict create]
  set shared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $hold_pattern [$inst getName]] && [buffer_master [$inst getMaster]] && [shared $inst]} {
      lappend shared $inst
    }
  }
  return $shared
}

# The load pins below a shared net that lead to scan inputs alone.
proc scan_hold::scan_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[buffer_master [$inst getMaster]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [reach [$output getNet]] scan other
      if {$scan && $other} {
        lappend roots {*}[scan_roots [$output getNet]]
      } elseif {$scan} {
        lappend roots $iterm
      }
    } elseif {[scan_iterm $iterm]} {
      lappend roots $iterm
    }
  }
  return $roots
}

# A hold buffer that serves scan and other inputs, as left by an earlier
# stage, is undone: each scan branch below it moves to the net ahead of the
# topmost such buffer, where the scan inputs get their own delay below, and
# a buffer that the other inputs then do without is removed. The branches
# are moved in the database directly, which the parasitics estimator
# accepts only once the resizer has run in the session (EST-0104); every
# caller repairs setup first. On a routed database the incremental global
# route stopped on the changed nets' wires (GRT-0703, also with the wires
# cleared), so there the buffers are only named.
proc scan_hold::separate {hold_margin} {
  set shared [shared_buffers]
  if {![llength $shared]} {
    return
  }
  set names [lmap inst $shared {$inst getName}]
  if {[design_is_routed]} {
    puts "scan_hold: [llength $shared] hold buffers serve scan and other inputs ([join [lrange $names 0 9] {, }]); left as they are on a routed database"
    return
  }
  set moved 0
  set kept 0
  foreach inst $shared {
    # topmost: no shared hold buffer among the buffers ahead of it
    set input [input_iterm $inst]
    set ahead [[$input getNet] getFirstOutput]
    set topmost 1
    while {$ahead ne "NULL" && [buffer_master [[$ahead getInst] getMaster]]} {
      if {[[$ahead getInst] getName] in $names} {
        set topmost 0
        break
      }
      set ahead [[[input_iterm [$ahead getInst]] getNet] getFirstOutput]
    }
    if {!$topmost} continue
    set target [$input getNet]
    foreach root [scan_roots [[output_iterm $inst] getNet]] {
      if {[untouchable $root] || [$target isDoNotTouch]} {
        incr kept
        continue
      }
      $root disconnect
      $root connect $target
      incr moved
    }
  }

  # Each buffer is taken out and put back where its loads then fall short.
  # One still shared keeps a scan branch on a dont_touch cell and stays.
  set still [lmap inst [shared_buffers] {$inst getName}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set removed 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst isDoNotTouch] || $name in $still} continue
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set loads [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}
    }]
    remove_buffers [get_cells $name]
    set worst [tcl::mathfunc::min Inf {*}[lmap pin $loads {get_property $pin slack_min}]]
    if {$worst >= $hold_margin} {
      incr removed
      continue
    }
    set restored [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name hold \
      -location [lmap value $location {expr {double($value) / $dbu}}]]]
    $restored setOrient $orient
    $restored setLocation {*}$location
    $restored setPlacementStatus PLACED
  }
  puts "scan_hold: [llength $shared] hold buffers served scan and other inputs ([join [lrange $names 0 9] {, }]); $moved scan branches moved ahead of them, $kept left on dont_touch cells or nets, $removed of the buffers removed"
}

# Free placement sites by row, from every placed cell and blockage.
proc scan_hold::map_rows {} {
  variable rows [dict create]
  variable taken [dict create]
  variable row_ys
  variable row_height
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      take [$inst getBBox] 0
    }
  }
  foreach blockage [$block getBlockages] {
    take [$blockage getBBox] 0
  }
  dict for {y spans} $taken {
    dict set taken $y [lsort -integer -index 0 $spans]
  }
}

proc scan_hold::take {box {sort 1}} {
  variable taken
  variable row_ys
  variable row_height
  set index [expr {max(0, [lsearch -integer -sorted -bisect $row_ys [$box yMin]])}]
  foreach y [lrange $row_ys $index end] {
    if {$y >= [$box yMax]} break
    if {$y + $row_height <= [$box yMin]} continue
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    if {$sort} {
      dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
    }
  }
}

# the free site nearest to a point, as {x y orient}, or {} when none is in reach
proc scan_hold::free_site {x y width} {
  variable rows
  variable taken
  variable row_ys
  variable row_height
  variable reach_rows
  set centre [expr {max(0, [lsearch -integer -sorted -bisect $row_ys $y])}]
  set best {}
  set best_cost Inf
  set first [expr {max(0, $centre - $reach_rows)}]
  foreach row_y [lrange $row_ys $first [expr {$centre + $reach_rows}]] {
    set distance [expr {abs($row_y - $y)}]
    if {$distance >= $best_cost} continue
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach segment [dict get $rows $row_y] {
      lassign $segment x0 x1 orient site
      set start $x0
      foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span span_x0 span_x1
        set end [expr {min($span_x0, $x1)}]
        if {$end - $start >= $width} {
          set candidate [expr {min(max($x, $start), $end - $width)}]
          set candidate [expr {$x0 + (($candidate - $x0) / $site) * $site}]
          if {$candidate < $start} {
            incr candidate $site
          }
          if {$candidate + $width <= $end} {
            set cost [expr {$distance + abs($candidate - $x)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $candidate $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $span_x1)}]
        if {$start >= $x1} break
      }
    }
  }
  return $best
}

# The scan inputs, each with the cell or port beside which its buffers
# stand: SI of the scan flops, a block's scan_in pins and the scan output
# ports.
proc scan_hold::inputs {} {
  variable untouched {}
  set inputs {}
  foreach pin [get_pins -quiet -hierarchical */SI] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] findMTerm SE] eq "NULL"} continue
    if {[untouchable [$inst findITerm SI]]} {
      lappend untouched $pin
    } else {
      lappend inputs [list $pin [$inst getBBox]]
    }
  }
  foreach pin [get_pins -quiet -hierarchical */scan_in*] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[untouchable $iterm]} {
      lappend untouched $pin
    } else {
      lappend inputs [list $pin [$iterm getBBox]]
    }
  }
  foreach port [get_ports -quiet scan_out*] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] isDoNotTouch]} {
      lappend untouched $port
    } else {
      lappend inputs [list $port [$bterm getBBox]]
    }
  }
  return $inputs
}

# One delay buffer ahead of a scan input alone, on the free site nearest to
# its anchor. A buffer that finds no site in reach is left where the resizer
# puts it, for the legalizer. Returns the buffer and whether it was placed.
# The resizer estimates the new nets' parasitics at the location given;
# estimating them here instead crashed OpenROAD on extracted parasitics.
proc scan_hold::delay_input {input anchor} {
  variable buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
  set x [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
  set site [free_site $x [$anchor yMin] $width]
  set options {}
  if {$site ne {}} {
    lassign $site site_x site_y orient
    set options [list -location [list [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]]
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $input \
    -buffer_name scan_hold_ -net_name scan_hold_net_ {*}$options]]
  if {$site eq {}} {
    return [list $buffer 0]
  }
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED
  take [$buffer getBBox]
  return [list $buffer 1]
}

# Hold at every scan input to the margin, on the scan branch alone, with
# the scan input's setup kept to its margin. A scan input takes scan data
# alone, but the net that feeds it mostly feeds functional inputs as well.
# repair_timing -hold buffers the loads of the first driver on the path whose
# hold slack is short, and where a scan input shares a buffer with
# functional loads that is the whole fan-out: hold4955 of release-1.6.1
# delays the channel enables of column 0 for the scan input of
# u_power_seq.count[2]. So this runs first, and repair_timing then finds no
# scan input short.
proc repair_scan_hold {hold_margin setup_margin} {
  scan_hold::separate $hold_margin
  scan_hold::map_rows

  set inputs [scan_hold::inputs]
  set added [dict create]
  set short_inputs 0
  set unplaced 0
  set setup_limited {}
  for {set round 0} {$round < $scan_hold::buffers_per_input} {incr round} {
    set short {}
    foreach entry $inputs {
      lassign $entry input anchor
      if {[get_property $input slack_min] < $hold_margin && [get_full_name $input] ni $setup_limited} {
        lappend short $entry
      }
    }
    if {$round == 0} {
      set short_inputs [llength $short]
    }
    if {![llength $short]} break
    foreach entry $short {
      lassign $entry input anchor
      lassign [scan_hold::delay_input $input $anchor] buffer placed
      if {[get_property $input slack_max] < $setup_margin} {
        remove_buffers [get_cells [$buffer getName]]
        lappend setup_limited [get_full_name $input]
        continue
      }
      dict incr added [get_full_name $input]
      if {!$placed} {
        incr unplaced
      }
    }
  }

  set left {}
  set worst Inf
  foreach entry $inputs {
    set input [lindex $entry 0]
    set slack [get_property $input slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $hold_margin} {
      lappend left [format "%s %.1f ps" [get_full_name $input] $slack]
    }
  }
  set buffers [tcl::mathop::+ 0 {*}[dict values $added]]
  puts [format "scan_hold: %d of %d scan inputs short of %.1f ps, %d delay buffers ahead of %d of them, worst scan input hold now %.1f ps, %d short" \
    $short_inputs [llength $inputs] $hold_margin $buffers [dict size $added] $worst [llength $left]]
  if {$unplaced} {
    puts "scan_hold: $unplaced buffers found no free site within reach and are left to the legalizer"
  }
  if {[llength $scan_hold::untouched]} {
    set untouched_short [lmap input $scan_hold::untouched {expr {[get_property $input slack_min] < $hold_margin ? [get_full_name $input] : [continue]}}]
    puts "scan_hold: [llength $scan_hold::untouched] scan inputs on dont_touch cells or nets left alone, [llength $untouched_short] of them short: [join [lrange $untouched_short 0 9] {, }]"
  }
  foreach name $setup_limited {
    puts "scan_hold: $name stops short, a further buffer would break its setup margin"
  }
  foreach line [lrange $left 0 19] {
    puts "scan_hold: short $line"
  }
}
