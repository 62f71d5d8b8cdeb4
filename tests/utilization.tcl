source tests/check_common.tcl
source tests/physical.tcl
set name utilization

# The tile's target is the floorplan's 54% of its final cells; its side is
# corrected once from the first routed tile, so a run is held to a band of 6
# points either way, as the floorplan check holds it. The cluster's always-on
# area has no target of its own and is held to its placement density.
source flow/tile/setup.tcl
set tile_target $utilization_target
set band 0.06
source flow/cluster/setup.tcl

proc cell_area {block {spares 1}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {!$spares && [string match spare_* [$inst getName]]} continue
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  return $area
}

run_check $name {
  read_levels
  set problems {}

  set core [$tile_block getCoreArea]
  set core_area [expr {[microns $tile_block [$core dx]] * [microns $tile_block [$core dy]]}]
  set tile_area [expr {[cell_area $tile_block] / $core_area}]
  set tile_area_without_spares [expr {[cell_area $tile_block 0] / $core_area}]
  puts [format "tile     %.1f%% of the core (%.1f%% without spare cells), target %.0f%%, band %.0f to %.0f%%" [expr {100 * $tile_area}] \
    [expr {100 * $tile_area_without_spares}] [expr {100 * $tile_target}] [expr {100 * ($tile_target - $band)}] [expr {100 * ($tile_target + $band)}]]
  if {abs($tile_area - $tile_target) > $band} {
    lappend problems [format "tile at %.1f%%, outside %.0f to %.0f%%" [expr {100 * $tile_area}] \
      [expr {100 * ($tile_target - $band)}] [expr {100 * ($tile_target + $band)}]]
  }

  set core [$cluster_block getCoreArea]
  set tile_side 0.0
  set tiles 0
  foreach inst [$cluster_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set tile_side [microns $cluster_block [[$inst getMaster] getWidth]]
      incr tiles
    }
  }
  set free [expr {[microns $cluster_block [$core dx]] * [microns $cluster_block [$core dy]] - $tiles * $tile_side * $tile_side - $keepout_side * $keepout_side}]
  set cluster_area [expr {[cell_area $cluster_block] / $free}]
  set cluster_area_without_spares [expr {[cell_area $cluster_block 0] / $free}]
  puts [format "cluster  %.1f%% of the always-on area (%.0f um2 beside %d tiles and the keep-out), at most %.0f%%" \
    [expr {100 * $cluster_area}] $free $tiles [expr {100 * $place_density}]]
  if {$tiles != 8} {
    lappend problems "$tiles tiles in the cluster"
  }
  if {$cluster_area > $place_density} {
    lappend problems [format "always-on area at %.1f%%, over %.0f%%" [expr {100 * $cluster_area}] [expr {100 * $place_density}]]
  }

  summary $name [expr {[llength $problems] == 0}] [format "tile:%.1f%% tile_without_spares:%.1f%% cluster:%.1f%% cluster_without_spares:%.1f%%" \
    [expr {100 * $tile_area}] [expr {100 * $tile_area_without_spares}] [expr {100 * $cluster_area}] [expr {100 * $cluster_area_without_spares}]] [join $problems {, }]
  if {[llength $problems]} {
    exit 1
  }
}
