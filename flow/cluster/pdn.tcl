add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net $array_power_net -inst_pattern {u_tile_r[01]c[0-3]} -pin_pattern "^$array_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern {u_tile_r[01]c[0-3]} -pin_pattern "^$ground_net\$" -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $array_power_net

# always-on regions: rails on every row, M5 and M6 straps as in the tile, M7 straps; pdngen stops them at the tiles
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1 -nets [list $power_net $ground_net]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# tiles: M7 straps of VDD_ARR and VSS over each tile land on its M6 supply pins
define_pdn_grid -name tiles -macro -cells tile -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1 -nets [list $array_power_net $ground_net]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# M8 and M9 mesh over the whole cluster. M9 runs the full height with the
# three nets in turn, so a pad of any net finds its strap, and VDD reaches the
# outer strips over the tile rows. M8 carries VDD_ARR and VSS over the tile
# rows and channels, VDD and VSS over the spine and the strips.
proc strap {net layer x1 y1 x2 y2} {
  global block dbu
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

set array_west $width
set array_east 0
set array_south $height
set array_north 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  set array_west [expr {min($array_west, [microns [$box xMin]])}]
  set array_east [expr {max($array_east, [microns [$box xMax]])}]
  set array_south [expr {min($array_south, [microns [$box yMin]])}]
  set array_north [expr {max($array_north, [microns [$box yMax]])}]
}
set mesh_x1 [microns [$core xMin]]
set mesh_x2 [microns [$core xMax]]
set mesh_y1 [microns [$core yMin]]
set mesh_y2 [microns [$core yMax]]

# the M9 straps are also the cluster's supply pins, where the bumps land
foreach name [list $power_net $array_power_net $ground_net] {
  set net [$block findNet $name]
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set supply_pin($name) $bterm
}
set m9 [$tech findLayer M9]
set nets [list $array_power_net $ground_net $power_net $ground_net]
set count [expr {int(($mesh_x2 - $mesh_x1 - $upper_width) / $upper_pitch) + 1}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$mesh_x1 + $index * $upper_pitch}]
  set net [lindex $nets [expr {$index % 4}]]
  strap $net M9 $x $mesh_y1 [expr {$x + $upper_width}] $mesh_y2
  set bpin [odb::dbBPin_create $supply_pin($net)]
  odb::dbBox_create $bpin $m9 [expr {round($x * $dbu)}] [expr {round($mesh_y1 * $dbu)}] \
    [expr {round(($x + $upper_width) * $dbu)}] [expr {round($mesh_y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
}

set gap 1.0
set count [expr {int(($mesh_y2 - $mesh_y1 - $upper_width) / $upper_pitch) + 1}]
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$mesh_y1 + $index * $upper_pitch}]
  set centre [expr {$y + $upper_width / 2}]
  set top [expr {$y + $upper_width}]
  if {$index % 2} {
    strap $ground_net M8 $mesh_x1 $y $mesh_x2 $top
  } elseif {($centre > $array_south && $centre < $spine_bottom) || ($centre > $spine_top && $centre < $array_north)} {
    strap $power_net M8 $mesh_x1 $y [expr {$array_west - $gap}] $top
    strap $array_power_net M8 $array_west $y $array_east $top
    strap $power_net M8 [expr {$array_east + $gap}] $y $mesh_x2 $top
  } else {
    strap $power_net M8 $mesh_x1 $y $mesh_x2 $top
  }
}

define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen
