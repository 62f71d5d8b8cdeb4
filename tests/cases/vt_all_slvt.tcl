# Every RVT and LVT cell of the tile takes its SLVT twin.
set db [$tile_block getDataBase]
set swapped 0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master] || ![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
  set slvt [$db findMaster $twin]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "vt_all_slvt: $swapped tile cells swapped to SLVT"
