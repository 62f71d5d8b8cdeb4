# A floorplan that breaks the pin plan: the clock on the north edge, one s_
# pin east of the western 40% of the south edge, and one w_ pin off the track
# of its e_ partner.
set block [ord::get_db_block]
set side [[$block getDieArea] xMax]

proc move_pin {name x y} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half_x [expr {[$box getDX] / 2}]
  set half_y [expr {[$box getDY] / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}

move_pin clk [expr {$side / 2}] [expr {$side - 100}]
move_pin {s_in_data[0]} [expr {$side * 3 / 4}] 100
move_pin {w_out_data[5]} 100 [expr {$side / 2 + 48}]
