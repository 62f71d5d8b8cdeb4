# tree cells, of the first Vt
set clock_buffers [lmap size {4 8 12} {primary_cell BUFx$size $vt_list}]
set clock_root_buffer [primary_cell BUFx12 $vt_list]

# The platform estimates clock wires at 51 ohm/um; the trees run on M5 and
# M6, so they are built and timed with M5's values.
set clock_wire_layer M5

# clock wires at double spacing and minimum width, as in the tile
set clock_ndr_spacing 2

# Registers on port paths are held within this distance of the mean clock
# arrival, which the port budgets count from.
set port_register_window 25

# The top's registers are clocked as late as the tiles' own registers: each
# early branch is delayed behind its root by a chain of these buffers, of
# about this delay (ps) at the slow corner, at most this many in all.
set clock_delay_buffer [primary_cell BUFx4 $vt_list]
set clock_delay_step 26.0
set clock_delay_limit 200

# drives tried where a branch is tuned finer than one delay buffer
set clock_drives [lmap size {2 3 4 5 6f 8 10 12} {primary_cell BUFx$size $vt_list}]

# repair after the tree, with margins for extraction and for flat timing
set setup_margin 10
set hold_margin 12
set scan_hold_margin $hold_margin

# Each tile's own registers in the top, one per tile in each of these arrays,
# are clocked from the taps of the tile clock gates' trunk, whose buffers
# stand no more than this far apart (um).
set tile_control_registers {u_power_seq.clock_on u_power_seq.tile_reset_n u_power_seq.ring_open u_power_seq.channel_open u_cfg_loader.ring_shift u_cfg_loader.ring_commit}
set trunk_segment 100

proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_delay_count {prefix} {
  global clock_delay_index
  expr {[info exists clock_delay_index($prefix)] ? $clock_delay_index($prefix) : 0}
}

# Delay buffers ahead of a branch root, each with its own net, named
# PREFIX_buffer_N and PREFIX_net_N. They stand at the root until the next
# legalization.
proc add_clock_delay {root count prefix} {
  global clock_delay_buffer clock_delay_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set buffers {}
  for {set k 0} {$k < $count} {incr k} {
    set index [clock_delay_count $prefix]
    set input [$root findITerm A]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    place_near $buffer {*}[$root getLocation]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    set clock_delay_index($prefix) [expr {$index + 1}]
    lappend buffers $buffer
  }
  return $buffers
}

# a delay buffer ahead of ROOT taken out again
proc remove_clock_delay {root buffer} {
  set input [$root findITerm A]
  set net [$input getNet]
  set feed [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The clock buffer takes the drive among DRIVES for which the command prefix
# COST, evaluated after each trial, returns the least. Returns that cost.
proc choose_drive {inst drives cost} {
  set cell [get_cells [$inst getName]]
  set best {}
  foreach drive $drives {
    replace_cell $cell [lindex [get_lib_cells $drive] 0]
    set value [{*}$cost]
    if {$best eq {} || $value < [lindex $best 0]} {
      set best [list $value $drive]
    }
  }
  replace_cell $cell [lindex [get_lib_cells [lindex $best 1]] 0]
  lindex $best 0
}
