source flow/lib/common.tcl

read_libraries
read_lef $tile_lef
foreach corner {slow fast} {
  read_tile_models $corner
}
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# outline from the tile's side
set tile_master [[ord::get_db] findMaster tile]
set tile_side [microns [$tile_master getWidth]]
set width [snap_up [expr {$west_strip + 4 * $tile_side + 3 * $column_channel + $east_strip}] $site_width]
set height [snap_up [expr {2 * $edge_strip + 2 * $tile_side + $spine}] $row_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# tiles: top row R0 and bottom row MX, so that every south edge faces the spine
set tech [ord::get_db_tech]
set vertical_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
set horizontal_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY]

proc pin_centre {iterm axis} {
  set box [$iterm getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc track_offset {tracks coordinate} {
  set index [lsearch -sorted -integer -bisect $tracks $coordinate]
  set offset inf
  foreach track [lrange $tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
    set offset [expr {min($offset, abs($coordinate - $track))}]
  }
  return $offset
}

# Each tile goes to the site and row near its planned corner at which its pins
# on both pin layers lie closest to the top's tracks, exactly where the tile's
# side allows it, so that links run straight.
proc place_tile {inst x y orient} {
  global dbu core_x core_y site_width row_height vertical_tracks horizontal_tracks
  set vertical_pin [$inst findITerm s_out_data\[0\]]
  set horizontal_pin [$inst findITerm e_out_data\[0\]]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set origin_x [expr {round($core_x * $dbu)}]
  set origin_y [expr {round($core_y * $dbu)}]
  set column [expr {round(($x * $dbu - $origin_x) / $site)}]
  set line [expr {round(($y * $dbu - $origin_y) / $row)}]
  $inst setOrient $orient
  set best {}
  for {set step -8} {$step <= 8} {incr step} {
    $inst setLocation [expr {$origin_x + ($column + $step) * $site}] [expr {$origin_y + $line * $row}]
    set offset [track_offset $vertical_tracks [pin_centre $vertical_pin x]]
    set rank [expr {100 * $offset + abs($step)}]
    if {$best eq {} || $rank < [lindex $best 0]} {
      set best [list $rank $offset $step]
    }
  }
  set column [expr {$column + [lindex $best 2]}]
  set offset_x [lindex $best 1]
  set best {}
  for {set step -8} {$step <= 8} {incr step} {
    $inst setLocation [expr {$origin_x + $column * $site}] [expr {$origin_y + ($line + $step) * $row}]
    set offset [track_offset $horizontal_tracks [pin_centre $horizontal_pin y]]
    set rank [expr {100 * $offset + abs($step)}]
    if {$best eq {} || $rank < [lindex $best 0]} {
      set best [list $rank $offset $step]
    }
  }
  $inst setLocation [expr {$origin_x + $column * $site}] [expr {$origin_y + ($line + [lindex $best 2]) * $row}]

  # A mirrored tile's M4 pins miss the tracks by a few nm in every row, since
  # the side is not a multiple of the row and track pitches, and the router
  # finds no access to a pin off its track. The tile moves off the row by
  # that much, which leaves every pin on a track.
  set centre [pin_centre $horizontal_pin y]
  set index [lsearch -sorted -integer -bisect $horizontal_tracks $centre]
  set shift {}
  foreach track [lrange $horizontal_tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
    if {$shift eq {} || abs($track - $centre) < abs($shift)} {
      set shift [expr {$track - $centre}]
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] $orient at [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] um, pins off the tracks by $offset_x nm in x and [track_offset $horizontal_tracks [pin_centre $horizontal_pin y]] nm in y, [expr {$shift}] nm off its row"
}

set spine_top [expr {$edge_strip + $tile_side + $spine}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  regexp {_r([01])c([0-3])$} [$inst getName] -> row column
  set x [expr {$west_strip + $column * ($tile_side + $column_channel)}]
  if {$row == 0} {
    place_tile $inst $x $spine_top R0
  } else {
    place_tile $inst $x $edge_strip MX
  }
}

# regions as placed
set spine_bottom 0
set spine_top $height
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
}

# keep-out in the spine for the thermal diode and process monitor: no cells, no signal wires on M1 to M7
set keepout_x [expr {$width - $width / 3.0}]
set keepout_y [expr {($spine_bottom + $spine_top) / 2.0}]
set half [expr {$keepout_side / 2.0}]
set keepout [lmap value [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                              [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# rows stop at the keep-out, so it holds no rail, tap or cell
set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $keepout x1 y1 x2 y2
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set site [$site_master getWidth]
  set west_sites [expr {($x1 - $origin_x) / $site}]
  set east_x [expr {$origin_x + (($x2 - $origin_x + $site - 1) / $site) * $site}]
  set east_sites [expr {([$box xMax] - $east_x) / $site}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site_master $origin_x $origin_y $orient HORIZONTAL $west_sites $site
  odb::dbRow_create $block ${name}_east $site_master $east_x $origin_y $orient HORIZONTAL $east_sites $site
}

# boundary pins on the tracks of their layer
set pin_width 0.024
set pin_depth 0.2

proc place_port {name side position} {
  global width height pin_width pin_depth pin_layer_horizontal pin_layer_vertical
  switch $side {
    north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $height] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
    east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $width $position] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary }
    west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary }
  }
}

# A boundary channel's pins face the pins of the tile channel that it serves,
# bit for bit, so that each edge stage sits on a straight line between them.
proc place_channel {boundary index side tile channel} {
  global block
  set inst [$block findInst $tile]
  set axis [expr {$side in {north south} ? "x" : "y"}]
  foreach {field bits} {in_data 32 in_valid 4 in_ready 4 out_data 32 out_valid 4 out_ready 4} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set position [microns [pin_centre [$inst findITerm ${channel}_${field}\[$bit\]] $axis]]
      place_port ${boundary}_${field}\[[expr {$bits * $index + $bit}]\] $side $position
    }
  }
}

for {set column 0} {$column < 4} {incr column} {
  place_channel ch_n $column north u_tile_r0c$column n
  place_channel ch_s $column south u_tile_r1c$column n
}
place_channel ch_e 0 east u_tile_r0c3 e
place_channel ch_e 1 east u_tile_r1c3 e
place_channel ch_w 0 west u_tile_r0c0 w
place_channel ch_w 1 west u_tile_r1c0 w

# other west pins spread over a span, each on the nearest track
proc place_spread {names side from to} {
  global dbu horizontal_tracks
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set index [lsearch -sorted -integer -bisect $horizontal_tracks [expr {round($position * $dbu)}]]
    place_port $name $side [microns [lindex $horizontal_tracks [expr {max($index, 0)}]]]
    set position [expr {$position + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

# APB beside the bottom tile row, clocks, resets, power control and test on the spine, scan chains around them
set apb_from 0
foreach iterm [[$block findInst u_tile_r1c0] getITerms] {
  if {[string match w_* [[$iterm getMTerm] getName]]} {
    set apb_from [expr {max($apb_from, [pin_centre $iterm y])}]
  }
}
place_spread [port_names apb_*] west [expr {[microns $apb_from] + 1}] $spine_bottom
set control [port_names {clk pclk rst_n presetn pwr_req pwr_good pwr_ack scan_en test_mode}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
place_spread $control west [expr {$spine_centre - 2}] [expr {$spine_centre + 2}]
set scan [port_names {scan_in* scan_out*}]
place_spread [lrange $scan 0 39] west $spine_bottom [expr {$spine_centre - 2}]
place_spread [lrange $scan 40 end] west [expr {$spine_centre + 2}] $spine_top

# taps: the stock command, then one more tap wherever a row is left longer than the tap distance without one
tapcell -distance $tap_distance \
  -tapcell_master [primary_cell TAPCELL $vt_list] \
  -endcap_master [primary_cell TAPCELL $vt_list] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster [primary_cell TAPCELL $vt_list]]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [$box xMin]
}
set reach [expr {round($tap_distance * $dbu)}]
set site [$site_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  # the row's ends count as taps one reach beyond them, so that no gap may exceed twice the reach
  set marks [concat [expr {[$box xMin] - $reach}] [lsort -integer $row_taps] [expr {[$box xMax] + $reach}]]
  foreach from [lrange $marks 0 end-1] to [lrange $marks 1 end] {
    set gap [expr {$to - $from}]
    set count [expr {int(ceil(double($gap) / (2 * $reach))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set x [expr {$from + $k * $gap / ($count + 1)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$tap_master getWidth])}]
      set tap [odb::dbInst_create $block $tap_master TAP_ROW_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "taps added by row: $added"

source flow/cluster/pdn.tcl

report_cells 2_floorplan
save_stage 2_floorplan
