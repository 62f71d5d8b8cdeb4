# The tile gets 4,000 more BUFx12f cells, about 15 points of utilization, as a
# tile whose side was never corrected from its routed area would show.
set master [[$tile_block getDataBase] findMaster BUFx12f_ASAP7_75t_R]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $tile_block $master tile_overfilled_$index
}
puts "tile_overfilled: 4000 cells added"
