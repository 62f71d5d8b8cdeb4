# A floorplan that breaks the plan: one bottom-row tile turned back to R0, a
# north channel pin moved to the east edge, a cell in the keep-out, and the
# first flop of the pclk chain spliced into a clk chain.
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

proc first_flop {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on $net_name"
}
set pclk_flop [first_flop scan_chain_39_in]
set clk_flop [first_flop scan_chain_34_in]
set scan_input [$pclk_flop findITerm SI]
$scan_input disconnect
$scan_input connect [$block findNet scan_chain_34_in]
set scan_input [$clk_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$pclk_flop findITerm QN] getNet]
