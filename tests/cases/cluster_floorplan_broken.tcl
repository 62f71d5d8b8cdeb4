# A floorplan that breaks the plan: one bottom-row tile turned back to R0, a
# north channel pin moved to the east edge, and a cell in the keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]

set tile [$block findInst u_tile_r1c2]
$tile setPlacementStatus PLACED
$tile setOrient R0

set bpin [lindex [[$block findBTerm {ch_n_in_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 200}] 100000 [$die xMax] 100024

set cell [lindex [lmap inst [$block getInsts] {expr {[string match u_power_seq.pwr_ack* [$inst getName]] ? $inst : [continue]}}] 0]
$cell setLocation [expr {[$die xMax] * 2 / 3}] [expr {113000 - 113000 % 270}]
