# deliberately broken: the M8 to M9 via arrays under the first VDD_ARR pad are removed
set block [ord::get_db_block]
set pad [[lindex [[$block findBTerm VDD_ARR] getBPins] 0] getBBox]
foreach swire [[$block findNet VDD_ARR] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia]} continue
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$x >= [$pad xMin] && $x <= [$pad xMax] && $y >= [$pad yMin] && $y <= [$pad yMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}
