source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
foreach lef [lef_files $vt_list] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# one line a shape: kind, label and box in database units
set block [ord::get_db_block]
set channel [open $::env(BUILD_DIR)/$::env(STAGE).shapes w]
set die [$block getDieArea]
puts $channel "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set unit other
  foreach {pattern label} $image_units {
    if {[string match $pattern [$inst getName]]} {
      set unit $label
      break
    }
  }
  set box [$inst getBBox]
  puts $channel "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6}} {
        puts $channel "strap $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M4 M5}} {
        puts $channel "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $channel
