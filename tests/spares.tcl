source tests/check_common.tcl
source tests/physical.tcl
set level [env_or LEVEL tile]
set stage [env_or STAGE final]
set name spares_$level
set reach_limit 30.0
set tie_load_limit 24

# A group of the spare cell specification: kind, master before its Vt
# suffix, and count. Instances are spare_K_KIND_I, and the two ties drive
# the nets spare_K_low_0 and spare_K_low_1.
set group_table {
  nand2 {NAND2x1 4}
  nor2 {NOR2x1 4}
  inv {INVx1 4}
  buf {BUFx2 2}
  aoi21 {AOI21x1 2}
  oai21 {OAI21x1 2}
  xor2 {XOR2x1 1}
  ao22 {AO22x1 1}
  flop {SDFHx1 2}
  tie {TIELOx1 2}
}
set clock_ports {clk pclk}

set failures {}
proc verdict {item figure problems} {
  global name failures
  if {[llength $problems] == 0} {
    puts "PASS $name $item $figure"
    return
  }
  lappend failures $item
  puts "FAIL $name $item $figure: [llength $problems] [expr {[llength $problems] == 1 ? {problem} : {problems}}]"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
    lappend iterms $iterm
  }
  return $iterms
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spares by group and name; names outside the table are returned apart
proc find_spares {block} {
  global group_table
  set groups [dict create]
  set unknown {}
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  foreach inst_name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $inst_name]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $inst_name -> group kind index]
        || ![dict exists $group_table $kind] || $index >= [lindex [dict get $group_table $kind] 1]} {
      lappend unknown $inst_name
      continue
    }
    dict set groups [scan $group %d] $inst_name $inst
  }
  list $groups $unknown
}

proc group_members {group} {
  global group_table
  set names {}
  dict for {kind entry} $group_table {
    for {set index 0} {$index < [lindex $entry 1]} {incr index} {
      lappend names spare_${group}_${kind}_$index
    }
  }
  return $names
}

proc spare_kind {inst_name} {
  lindex [split $inst_name _] 2
}

proc tie_net_name {inst_name} {
  regsub {_tie_(\d+)$} $inst_name {_low_\1} net_name
  return $net_name
}

# Each cell's distance to its nearest group box and to the next, in um.
# Cells are the level's own: spares, taps, fill, decap and tiles aside.
proc reach_distances {block boxes} {
  set distances {}
  foreach inst [$block getInsts] {
    if {![logic_cell [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set nearest 1e18
    set nearest_group ""
    set next 1e18
    dict for {group box} $boxes {
      lassign $box x_min y_min x_max y_max
      set distance [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
      if {$distance < $nearest} {
        set next $nearest
        set nearest $distance
        set nearest_group $group
      } elseif {$distance < $next} {
        set next $distance
      }
    }
    lappend distances [list [$inst getName] [microns $block $nearest] $nearest_group [microns $block $next]]
  }
  return $distances
}

proc group_boxes {groups} {
  set boxes [dict create]
  dict for {group members} $groups {
    if {[llength [group_members $group]] != [dict size $members]} continue
    set x_min 1e18
    set y_min 1e18
    set x_max -1e18
    set y_max -1e18
    foreach inst [dict values $members] {
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    dict set boxes $group [list $x_min $y_min $x_max $y_max]
  }
  return $boxes
}

# A clock pin traced back through buffers, inverters and clock gates to a
# port; returns the port and the clock gates on the way, or an error.
proc clock_source {iterm} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    if {[llength $drivers] != 1} {
      return [list error "[$net getName] has [llength $drivers] drivers"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list error "[$net getName] is driven by [$inst getName] ($master)"]
    }
  }
  return [list error "no port within 64 cells"]
}

# The loads of a scan output, through the stitcher's and repair's buffers:
# anything but a scan input or a scan_out port is returned.
proc scan_output_strays {net {depth 0}} {
  set strays {}
  set loads 0
  foreach bterm [$net getBTerms] {
    incr loads
    if {![string match {scan_out\[*\]} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      lappend strays "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} continue
    if {[regexp {^(BUF|HB)} $master] && $depth < 16} {
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      lappend strays {*}[scan_output_strays [$output getNet] [expr {$depth + 1}]]
      continue
    }
    lappend strays "[$inst getName]/$pin ($master)"
  }
  if {$loads == 0} {
    lappend strays "nothing on [$net getName]"
  }
  return $strays
}

run_check $name {
  if {$level ni {tile cluster}} {
    error "LEVEL is $level, not tile or cluster"
  }
  source flow/$level/setup.tcl
  switch -- $stage {
    final {
      set checked_file [env_or FINAL_DB build/$level/final.odb]
      set reference_file [env_or PLACED_DB build/$level/3_place.odb]
    }
    3_place {
      set checked_file [env_or PLACED_DB build/$level/3_place.odb]
      set reference_file [env_or GLOBAL_PLACE_DB build/$level/3_1_global_place.odb]
    }
    default {
      error "STAGE is $stage, not final or 3_place"
    }
  }
  set block [read_level_db $checked_file]
  set reference_block [read_level_db $reference_file]
  foreach checked [list $block $reference_block] {
    if {[$checked getName] ne $level} {
      error "a database of the $level holds [$checked getName]"
    }
  }
  puts "$name: $checked_file against $reference_file"
  apply_case

  # the plan's group count, from the flow's setup where it gives one
  if {[info exists spare_group_count]} {
    set planned $spare_group_count
    set plan_source "spare_group_count of flow/$level/setup.tcl"
  } elseif {[info exists spare_groups]} {
    set planned [llength $spare_groups]
    set plan_source "spare_groups of flow/$level/setup.tcl"
  } elseif {$level eq "tile"} {
    set planned 9
    set plan_source "the plan's 3 x 3, flow/tile/setup.tcl gives no count"
  } else {
    set planned 25
    set plan_source "at least the plan's about twenty-five, flow/cluster/setup.tcl gives no count"
  }
  set exact [expr {$level eq "tile" || [string match spare_group* $plan_source]}]

  # masters of the table in the level's first Vt
  set db [$block getDataBase]
  set masters [dict create]
  dict for {kind entry} $group_table {
    set master [primary_cell [lindex $entry 0] $vt_list]
    if {[$db findMaster $master] eq "NULL"} {
      error "$master is not in the database"
    }
    dict set masters $kind $master
  }

  lassign [find_spares $block] groups unknown
  set reference_groups [lindex [find_spares $reference_block] 0]
  set spares [tcl::mathop::+ 0 {*}[lmap members [dict values $groups] {dict size $members}]]
  if {$spares == 0} {
    error "no spare cells in $checked_file"
  }

  # groups, complete and counted against the plan
  set problems {}
  set complete 0
  foreach group [lsort -integer [dict keys $groups]] {
    set missing [lmap member [group_members $group] {expr {[dict exists $groups $group $member] ? [continue] : $member}}]
    if {[llength $missing]} {
      lappend problems "group $group lacks [join $missing {, }]"
    } else {
      incr complete
    }
  }
  for {set group 0} {$group < $planned} {incr group} {
    if {![dict exists $groups $group]} {
      lappend problems "group $group missing"
    }
  }
  if {$exact ? $complete != $planned : $complete < $planned} {
    lappend problems "$complete complete groups, [expr {$exact ? {} : {at least }}]$planned planned"
  }
  foreach inst_name $unknown {
    lappend problems "$inst_name is named like a spare but is not in the table"
  }
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set area_share [expr {100 * $spare_area / $cell_area}]
  verdict groups [format "%d complete of %s%d planned (%s), %d spares of %.1f um2, %.2f%% of the level's %.0f um2 of cells" \
    $complete [expr {$exact ? {} : {at least }}] $planned $plan_source $spares $spare_area $area_share $cell_area] $problems

  # reach of every cell to a complete group
  set boxes [group_boxes $groups]
  set problems {}
  set worst {- 0.0 - 0.0}
  if {[dict size $boxes] == 0} {
    lappend problems "no complete group"
  } else {
    set distances [lsort -real -decreasing -index 1 [reach_distances $block $boxes]]
    set worst [lindex $distances 0]
    foreach entry $distances {
      lassign $entry cell distance group
      if {$distance <= $reach_limit} break
      lappend problems [format "%s %.1f um from group %s" $cell $distance $group]
    }
  }
  lassign $worst worst_cell worst_reach worst_group
  verdict reach [format "%.1f um at most (limit %.0f um), %s to group %s" $worst_reach $reach_limit $worst_cell $worst_group] $problems

  # place and status against the database in which they were placed
  set problems {}
  dict for {group members} $reference_groups {
    dict for {inst_name reference} $members {
      if {![dict exists $groups $group $inst_name]} {
        lappend problems "$inst_name gone since $reference_file"
        continue
      }
      set inst [dict get $groups $group $inst_name]
      if {[$inst getLocation] ne [$reference getLocation] || [$inst getOrient] ne [$reference getOrient]} {
        lappend problems "$inst_name at [lmap value [$inst getLocation] {microns $block $value}] [$inst getOrient], placed at [lmap value [$reference getLocation] {microns $block $value}] [$reference getOrient]"
      }
    }
  }
  dict for {group members} $groups {
    dict for {inst_name inst} $members {
      if {![dict exists $reference_groups $group $inst_name]} {
        lappend problems "$inst_name is not in $reference_file"
      }
      foreach checked [list $inst [$reference_block findInst $inst_name]] {
        if {$checked ne "NULL" && [$checked getPlacementStatus] ni {FIRM LOCKED}} {
          lappend problems "$inst_name is [$checked getPlacementStatus] in [expr {$checked eq $inst ? $checked_file : $reference_file}]"
        }
      }
    }
  }

  # on a row's sites, clear of the tiles and the keep-out
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getName] [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles "a placement blockage" [$blockage getBBox]
    }
  }
  dict for {group members} $groups {
    dict for {inst_name inst} $members {
      set box [$inst getBBox]
      set on_site 0
      foreach segment [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
        lassign $segment x_min x_max orient site
        set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && ([$box xMin] - $x_min) % $site == 0 && [$inst getOrient] in [list $orient $flipped]} {
          set on_site 1
        }
      }
      if {!$on_site} {
        lappend problems "$inst_name at [lmap value [$inst getLocation] {microns $block $value}] [$inst getOrient] is on no row site"
      }
      foreach {obstacle area} $obstacles {
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
          lappend problems "$inst_name overlaps $obstacle"
        }
      }
    }
  }
  verdict placement "of $spares spares against $reference_file, fixed on row sites clear of blocks and blockages" $problems

  # masters of the table
  set problems {}
  dict for {group members} $groups {
    dict for {inst_name inst} $members {
      set wanted [dict get $masters [spare_kind $inst_name]]
      if {[[$inst getMaster] getName] ne $wanted} {
        lappend problems "$inst_name is [[$inst getMaster] getName], the table gives $wanted"
      }
    }
  }
  verdict masters "of $spares spares as the table gives" $problems

  # Inputs and data on the group's ties, gate outputs open, ties loaded by
  # their own group alone, flops clocked from a clock port and on a chain.
  set problems {}
  set gated {}
  set roots [dict create]
  dict for {group members} $groups {
    set tie_nets [list spare_${group}_low_0 spare_${group}_low_1]
    dict for {inst_name inst} $members {
      set kind [spare_kind $inst_name]
      if {$kind eq "tie"} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getName] ne [tie_net_name $inst_name]} {
          lappend problems "$inst_name drives [net_name $net], not [tie_net_name $inst_name]"
          continue
        }
        if {[llength [$net getBTerms]]} {
          lappend problems "$inst_name drives port [[lindex [$net getBTerms] 0] getName]"
        }
        set loads 0
        foreach iterm [$net getITerms] {
          if {$iterm eq $output} continue
          set load [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          incr loads
          if {[$iterm isOutputSignal]} {
            lappend problems "$inst_name is driven by [$load getName]/$pin too"
          } elseif {![dict exists $members [$load getName]] || ([spare_kind [$load getName]] eq "flop" && $pin ne "D")} {
            lappend problems "$inst_name drives [$load getName]/$pin"
          }
        }
        if {$loads > $tie_load_limit} {
          lappend problems "$inst_name drives $loads pins, over $tie_load_limit"
        }
        continue
      }
      if {$kind eq "flop"} {
        set data [$inst findITerm D]
        if {[net_name [$data getNet]] ni $tie_nets} {
          lappend problems "$inst_name/D on [net_name [$data getNet]]"
        }
        lassign [clock_source [$inst findITerm CLK]] root gates
        if {$root eq "error"} {
          lappend problems "$inst_name/CLK: $gates"
        } elseif {$root ni $clock_ports} {
          lappend problems "$inst_name/CLK is clocked from port $root"
        } else {
          dict incr roots $root
          if {[llength $gates]} {
            lappend gated "$inst_name behind [join $gates {, }]"
          }
        }
        foreach pin {SI SE} {
          if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend problems "$inst_name/$pin is open, so the flop is on no chain"
          }
        }
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          lappend problems "$inst_name/QN is open, so the flop is on no chain"
        } else {
          foreach stray [scan_output_strays [$output getNet]] {
            lappend problems "$inst_name/QN reaches $stray"
          }
        }
        continue
      }
      foreach iterm [signal_iterms $inst INPUT] {
        if {[net_name [$iterm getNet]] ni $tie_nets} {
          lappend problems "$inst_name/[[$iterm getMTerm] getName] on [net_name [$iterm getNet]]"
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          lappend problems "$inst_name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
  }
  set clocks [join [lmap {root count} $roots {string cat "$count on $root"}] {, }]
  verdict connections "to the group's ties alone, flops [expr {$clocks eq {} ? {on no clock} : $clocks}] and on chains" $problems
  foreach line [lsort -dictionary $gated] {
    puts "  gated: $line"
  }

  # dont_touch on every spare and tie net; the flops are free of it from the
  # tree to the finishing stage, between the databases that this check reads
  set problems {}
  dict for {group members} $groups {
    dict for {inst_name inst} $members {
      if {![$inst isDoNotTouch]} {
        lappend problems "$inst_name is not dont_touch"
      }
      if {[spare_kind $inst_name] eq "tie"} {
        set net [$block findNet [tie_net_name $inst_name]]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          lappend problems "net [$net getName] is not dont_touch"
        }
      }
    }
  }
  verdict protection "dont_touch on the $spares spares and their tie nets" $problems

  set figure [format "%d/%d groups %d spares %.2f%% reach %.1fum" $complete $planned $spares $area_share $worst_reach]
  summary $name [expr {[llength $failures] == 0}] $figure [join $failures {, }]
  if {[llength $failures]} {
    exit 1
  }
}
