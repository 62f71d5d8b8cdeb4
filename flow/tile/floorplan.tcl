# a square core of whole rows, its corner on the row and site grid of the die
set lower [expr {ceil($core_margin / $row_height) * $row_height}]
set core_side [expr {floor(($tile_side - 2 * $lower) / $row_height) * $row_height}]

# half a database unit over, so that the last row and site are not lost to rounding
set upper [expr {$lower + $core_side + 0.0005}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_side $tile_side] \
  -core_area [list $lower $lower $upper $upper]
source $platform_dir/openRoad/make_tracks.tcl

# pins sit on the tracks of the kit's track grid
set pin_depth 0.2
set pin_width 0.024
set track_offset 0.012
set track_pitch 0.048
set pair_gap 0.096

proc on_track {position} {
  global track_offset track_pitch
  expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}
}

proc place_port {name edge position} {
  global tile_side pin_depth pin_width pin_layer_horizontal pin_layer_vertical
  set port [get_ports $name]
  set name [get_full_name $port]
  switch $edge {
    south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
    north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $tile_side] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
    west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary }
    east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $tile_side $position] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary }
  }
}

# Each pair holds the pin that leaves towards the neighbour and the pin that
# arrives from it, on tracks two apart. The east edge puts the outgoing pin
# first and the west edge the arriving one, so e_ of one tile meets w_ of the
# next on the same tracks. South and north edges follow the east order. A
# mirrored (MX) tile below keeps x, so its s_ pins face this tile's s_ pins
# with the pair members one pair gap apart.
proc channel_pairs {channel arriving_first} {
  set pairs {}
  foreach lane {0 1 2 3} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {8 * $lane + $bit}]
      lappend names [list ${channel}_out_data\[$index\] ${channel}_in_data\[$index\]]
    }
    lappend names [list ${channel}_out_valid\[$lane\] ${channel}_in_valid\[$lane\]]
    lappend names [list ${channel}_out_ready\[$lane\] ${channel}_in_ready\[$lane\]]
    foreach pair $names {
      lappend pairs [expr {$arriving_first ? [lreverse $pair] : $pair}]
    }
  }
  return $pairs
}

proc place_pairs {pairs edge from to} {
  global pair_gap
  set pitch [expr {($to - $from) / [llength $pairs]}]
  set position [expr {$from + $pitch / 2 - $pair_gap / 2}]
  foreach pair $pairs {
    place_port [lindex $pair 0] $edge [on_track $position]
    place_port [lindex $pair 1] $edge [on_track [expr {$position + $pair_gap}]]
    set position [expr {$position + $pitch}]
  }
}

proc place_spread {names edge from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    place_port $name $edge [on_track $position]
    set position [expr {$position + $pitch}]
  }
}

# south: the s_ channel in the western 40%, control pins in the eastern 12%
place_pairs [channel_pairs s 0] south 0 [expr {$south_channel_span * $tile_side}]
set control {}
foreach pattern {clk rst_n cfg_in_data* cfg_shift cfg_commit cfg_out_data* scan_en test_mode scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend control {*}[lsort -dictionary $names]
}
place_spread $control south [expr {(1 - $south_control_span) * $tile_side}] $tile_side

# north, east and west channels centred on their edges
set channel_from [expr {0.3 * $tile_side}]
set channel_to [expr {0.7 * $tile_side}]
place_pairs [channel_pairs n 0] north $channel_from $channel_to
place_pairs [channel_pairs e 0] east $channel_from $channel_to
place_pairs [channel_pairs w 1] west $channel_from $channel_to

# The PE takes the south-east quadrant, under its denser straps, except a
# corner under the control pins that the ring and the port buffers need. The
# region is inclusive: PE cells stay inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half [expr {round($tile_side / 2 * $dbu)}]
set control_x [expr {round((1 - $south_control_span) * $tile_side * $dbu)}]
set control_rows 24
set control_y [expr {[$core yMin] + round($control_rows * $row_height * $dbu)}]
set pe_region [odb::dbRegion_create $block pe]
odb::dbBox_create $pe_region $half [$core yMin] $control_x $half
odb::dbBox_create $pe_region $control_x $control_y [$core xMax] $half
$pe_region setRegionType INCLUSIVE
set pe_group [odb::dbGroup_create $pe_region pe]
foreach inst [get_cells u_pe_cmac.*] {
  $pe_group addInst [sta::sta_to_db_inst $inst]
}
