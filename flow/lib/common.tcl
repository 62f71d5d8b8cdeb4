source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

set build $::env(BUILD_DIR)
set sdc_file flow/$design/func.sdc
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global vt_list
  foreach lef [lef_files $vt_list] {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner $vt_list] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_routing_rc {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
}

proc load_stage {odb} {
  global build sdc_file dont_use max_fanout
  read_libraries
  read_db $build/$odb
  read_sdc $sdc_file
  free_test_inputs
  set_routing_rc
  set_dont_use $dont_use
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
}

# The flow repairs with the test inputs free of their case analysis, so that
# their nets are buffered and shift paths get hold repair; sign-off's modes
# hold them again.
proc free_test_inputs {} {
  global flow_free_inputs
  if {[info exists flow_free_inputs]} {
    unset_case_analysis [get_ports $flow_free_inputs]
    set ::test_inputs_free 1
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.partial
  file rename -force $build/$name.odb.partial $build/$name.odb
}

proc report_stage {name} {
  global build
  set report $build/$name.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set channel [open $report a]
  puts $channel "\nworst path by class: inputs to registers, registers to registers, to outputs"
  close $channel
  report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -fields {fanout} -digits 1 >> $report
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 1 >> $report
  report_checks -path_delay max -to [all_outputs] -fields {fanout} -digits 1 >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "$name: WNS [format %.1f $setup] ps, TNS [format %.1f $total] ps, hold [format %.1f $hold] ps (func, worst of both corners)"
}

# cell count and area without taps, fill and decap, with the share of each Vt
# and the spare cells' part
proc report_cells {name} {
  global build
  set cells 0
  set spares 0
  set area 0.0
  array set by_vt {L 0 R 0 SL 0}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
  set channel [open $build/$name.cells w]
  puts $channel "cells $cells"
  puts $channel "cell_area_um2 [format %.1f $area]"
  puts $channel "spare_cells $spares"
  foreach vt {L R SL} {
    puts $channel "vt_$vt [format %.3f [expr {double($by_vt($vt)) / $cells}]]"
  }
  close $channel
  puts "$name: $cells cells ($spares spare), [format %.1f $area] um2, SLVT share [format %.3f [expr {double($by_vt(SL)) / $cells}]]"
}

# A clock pin's source port, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
