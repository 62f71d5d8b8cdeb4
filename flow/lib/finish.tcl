source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
read_libraries
read_db $build/5_fix.odb

# the spare flops are dont_touch again, as they were before the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the threshold swaps that flow/lib/vt_recover.tcl chose
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $build/5_vt.swaps]
set swapped 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "6_final: cannot give $name the master $twin"
  }
  incr swapped
}
close $channel
puts "6_final: $swapped threshold swaps made"

finish_layout {} {}
