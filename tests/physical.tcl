# databases of both levels, read apart; a case edits them before they are measured
proc read_level_db {file} {
  require_files $file
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc read_levels {} {
  global tile_block cluster_block
  set tile_block [read_level_db [env_or TILE_DB build/tile/final.odb]]
  set cluster_block [read_level_db [env_or CLUSTER_DB build/cluster/final.odb]]
  if {[$tile_block getName] ne "tile" || [$cluster_block getName] ne "cluster"} {
    error "databases hold [$tile_block getName] and [$cluster_block getName]"
  }
  return [apply_case]
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# cells that serve the function: taps, fill and decap aside, and the tiles counted apart
proc logic_cell {master} {
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
