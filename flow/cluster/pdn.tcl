add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net $array_power_net -inst_pattern {u_tile_r[01]c[0-3]} -pin_pattern "^$array_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern {u_tile_r[01]c[0-3]} -pin_pattern "^$ground_net\$" -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $array_power_net

# always-on regions: rails on every row, M5 and M6 straps as in the tile, M7 straps; pdngen stops them at the tiles
define_pdn_grid -name top -voltage_domains CORE

# The M5 pairs stand 5.3 um apart, which puts one within 2 um of every end
# of a row in the always-on regions, and at both ends of the west strip's
# rows. At 5.4 um the last pair fell 5 um short of the rails' end beside tile
# column 0, where the west clock tree's last buffers read the top's worst VSS
# drop; moving the pattern east moved that drop to the clock root at the west
# edge.
set m5_pitch 5.3
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1 -nets [list $power_net $ground_net]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Tiles: M7 straps of VDD_ARR and VSS over each tile land on its M6 supply
# pins. They are four times as dense as in the always-on regions, since the
# top routes little over the tiles and the straps carry a tile's whole current
# and part of its spreading between the bumps.
define_pdn_grid -name tiles -macro -cells tile -grid_over_boundary -halo {0 0 0 0}
set tile_m7_pitch 2.7
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$tile_m7_pitch / 2 - $m7_width}] -pitch $tile_m7_pitch -offset 1 -nets [list $array_power_net $ground_net]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The bumps lie on a 50 um grid with one row on the spine's centre line and
# the columns centred on the outline; every site whose pad lies inside the die
# carries a bump. Along the spine VDD and VSS alternate, and over the tile rows
# VDD_ARR and VSS alternate in a checkerboard that skips the spine row.
set bump_pitch 50.0
set pad_side 16.0
set pad_half [expr {$pad_side / 2}]

set array_west $width
set array_east 0
set array_south $height
set array_north 0
set tile_columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  set array_west [expr {min($array_west, [microns [$box xMin]])}]
  set array_east [expr {max($array_east, [microns [$box xMax]])}]
  set array_south [expr {min($array_south, [microns [$box yMin]])}]
  set array_north [expr {max($array_north, [microns [$box yMax]])}]
  lappend tile_columns [list [microns [$box xMin]] [microns [$box xMax]]]
}
set tile_columns [lsort -unique $tile_columns]

set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set bump_rows {}
for {set j [expr {-int($height / $bump_pitch)}]} {$j <= int($height / $bump_pitch)} {incr j} {
  set y [expr {$spine_centre + $j * $bump_pitch}]
  if {$y - $pad_half >= 0 && $y + $pad_half <= $height} {
    lappend bump_rows [list $j $y]
  }
}
set bump_columns {}
for {set k [expr {-int($width / $bump_pitch)}]} {$k <= int($width / $bump_pitch)} {incr k} {
  set x [expr {$width / 2 + $k * $bump_pitch}]
  if {$x - $pad_half >= 0 && $x + $pad_half <= $width} {
    lappend bump_columns [list $k $x]
  }
}

proc bump_net {j k} {
  global power_net array_power_net ground_net
  if {$j == 0} {
    return [expr {$k % 2 ? $power_net : $ground_net}]
  }
  set rank [expr {$j > 0 ? $j - 1 : $j}]
  return [expr {($rank + $k) % 2 ? $array_power_net : $ground_net}]
}

proc strap {net layer x1 y1 x2 y2} {
  global block dbu
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

# M8 and M9 carry power only, so their straps are as wide as the deck allows
# (2 um) at its wide-metal spacing of 1 um: 65% of each layer.
set mesh_width 1.92
set mesh_pitch 2.96
set mesh_gap 1.04
set mesh_x1 [microns [$core xMin]]
set mesh_x2 [microns [$core xMax]]
set mesh_y1 [microns [$core yMin]]
set mesh_y2 [microns [$core yMax]]

# M8: VDD_ARR and VSS in turn over the tile rows, with VDD in the west and
# east strips; VDD and VSS in turn over the spine and the north and south strips
set count [expr {int(($mesh_y2 - $mesh_y1 - $mesh_width) / $mesh_pitch) + 1}]
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$mesh_y1 + $index * $mesh_pitch}]
  set centre [expr {$y + $mesh_width / 2}]
  set top [expr {$y + $mesh_width}]
  if {$index % 2} {
    strap $ground_net M8 $mesh_x1 $y $mesh_x2 $top
  } elseif {($centre > $array_south && $centre < $spine_bottom) || ($centre > $spine_top && $centre < $array_north)} {
    strap $power_net M8 $mesh_x1 $y [expr {$array_west - $mesh_gap}] $top
    strap $array_power_net M8 $array_west $y $array_east $top
    strap $power_net M8 [expr {$array_east + $mesh_gap}] $y $mesh_x2 $top
  } else {
    strap $power_net M8 $mesh_x1 $y $mesh_x2 $top
  }
}

# The M9 straps under a column of pads are cut between the bump rows, and
# each piece takes the net of its bump; the cut lies on the spine's edge
# next to the spine row and halfway between two tile-row bumps. Elsewhere M9
# runs the full height: VDD_ARR and VSS in turn over the tile columns, VDD and
# VSS in turn over the channels and the west and east strips. Every third
# VSS strap and every sixth VDD_ARR strap over the tiles carry VDD instead,
# since VDD has bumps only on the spine and the north and south strips draw
# it from there; with the channels alone the south strip's clock buffers
# dropped 2.09% against 2.1%, at a power that understated the stressmark.
proc row_limits {rows index} {
  global spine_bottom spine_top mesh_y1 mesh_y2 mesh_gap
  lassign [lindex $rows $index] j y
  set lower $mesh_y1
  set upper $mesh_y2
  if {$index > 0} {
    lassign [lindex $rows [expr {$index - 1}]] below_j below_y
    set cut [expr {$j == 0 ? $spine_bottom : ($below_j == 0 ? $spine_top : ($y + $below_y) / 2)}]
    set lower [expr {$cut + $mesh_gap / 2}]
  }
  if {$index < [llength $rows] - 1} {
    lassign [lindex $rows [expr {$index + 1}]] above_j above_y
    set cut [expr {$j == 0 ? $spine_top : ($above_j == 0 ? $spine_bottom : ($y + $above_y) / 2)}]
    set upper [expr {$cut - $mesh_gap / 2}]
  }
  list $lower $upper
}

# the pieces under each pad are the cluster's supply pins, one pin a bump
foreach name [list $power_net $array_power_net $ground_net] {
  set net [$block findNet $name]
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set supply_pin($name) $bterm
}
set m9 [$tech findLayer M9]
foreach column $bump_columns {
  lassign $column k x
  foreach row $bump_rows {
    lassign $row j y
    set bump_pin($j,$k) [odb::dbBPin_create $supply_pin([bump_net $j $k])]
    $bump_pin($j,$k) setPlacementStatus FIRM
  }
}

set count [expr {int(($mesh_x2 - $mesh_x1 - $mesh_width) / $mesh_pitch) + 1}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$mesh_x1 + $index * $mesh_pitch}]
  set right [expr {$x + $mesh_width}]
  set centre [expr {$x + $mesh_width / 2}]
  set under {}
  foreach column $bump_columns {
    lassign $column k column_x
    if {$right > $column_x - $pad_half && $x < $column_x + $pad_half} {
      set under $k
      set bump_x $column_x
    }
  }
  if {$under ne {}} {
    for {set row 0} {$row < [llength $bump_rows]} {incr row} {
      lassign [lindex $bump_rows $row] j y
      lassign [row_limits $bump_rows $row] lower upper
      strap [bump_net $j $under] M9 $x $lower $right $upper
      odb::dbBox_create $bump_pin($j,$under) $m9 \
        [expr {round(max($x, $bump_x - $pad_half) * $dbu)}] [expr {round(max($lower, $y - $pad_half) * $dbu)}] \
        [expr {round(min($right, $bump_x + $pad_half) * $dbu)}] [expr {round(min($upper, $y + $pad_half) * $dbu)}]
    }
    continue
  }
  set over_tile 0
  foreach span $tile_columns {
    if {$centre > [lindex $span 0] && $centre < [lindex $span 1]} {
      set over_tile 1
    }
  }
  if {$index % 2} {
    set net [expr {$over_tile && $index % 6 == 3 ? $power_net : $ground_net}]
  } elseif {$over_tile} {
    set net [expr {$index % 12 == 6 ? $power_net : $array_power_net}]
  } else {
    set net $power_net
  }
  strap $net M9 $x $mesh_y1 $right $mesh_y2
}

define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

# pdngen fits a row of cuts into an overlap thinner than a cut where an M7
# strap ends at the keep-out, and that array sticks out of both straps; every
# via array of M6 to M9 whose cuts leave a strap of its own net is removed
set bin [expr {round(20 * $dbu)}]
set removed 0
foreach name [list $power_net $array_power_net $ground_net] {
  set net [$block findNet $name]
  array unset straps
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M6 M7 M8 M9}} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
        for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
          lappend straps($layer,$i,$j) $box
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
      set params [[$shape getBlockVia] getViaParams]
      if {[[$params getCutLayer] getName] ni {V6 V7 V8}} continue
      set cut_width [expr {[$params getNumCutCols] * [$params getXCutSize] + ([$params getNumCutCols] - 1) * [$params getXCutSpacing]}]
      set cut_height [expr {[$params getNumCutRows] * [$params getYCutSize] + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
      set cut_x1 [expr {([$shape xMin] + [$shape xMax] - $cut_width) / 2 + [$params getXOrigin]}]
      set cut_y1 [expr {([$shape yMin] + [$shape yMax] - $cut_height) / 2 + [$params getYOrigin]}]
      set cut_x2 [expr {$cut_x1 + $cut_width}]
      set cut_y2 [expr {$cut_y1 + $cut_height}]
      set keys [lsort -unique [list "[expr {$cut_x1 / $bin}],[expr {$cut_y1 / $bin}]" "[expr {$cut_x2 / $bin}],[expr {$cut_y1 / $bin}]" \
        "[expr {$cut_x1 / $bin}],[expr {$cut_y2 / $bin}]" "[expr {$cut_x2 / $bin}],[expr {$cut_y2 / $bin}]"]]
      set bad 0
      foreach layer [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]] {
        set nearby {}
        foreach key $keys {
          if {[info exists straps($layer,$key)]} {
            lappend nearby {*}$straps($layer,$key)
          }
        }
        set touched 0
        set inside 0
        foreach box [lsort -unique $nearby] {
          lassign $box bx1 by1 bx2 by2
          if {$bx2 <= $cut_x1 || $bx1 >= $cut_x2 || $by2 <= $cut_y1 || $by1 >= $cut_y2} continue
          set touched 1
          if {$bx1 <= $cut_x1 && $bx2 >= $cut_x2 && $by1 <= $cut_y1 && $by2 >= $cut_y2} {
            set inside 1
          }
        }
        if {$touched && !$inside} {
          set bad 1
        }
      }
      if {$bad} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "via arrays removed where their cuts leave the straps: $removed"
