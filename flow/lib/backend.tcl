source flow/lib/scan_hold.tcl

# Registers that capture from an input port or launch to an output port. Each
# path list is read before the next search, which frees it.
proc port_registers {} {
  global flow_free_inputs
  # Held as in func while searching: with scan_en free, every register would
  # be on a port path through its scan enable.
  set freed [expr {[info exists ::test_inputs_free] && $::test_inputs_free}]
  if {$freed} {
    set_case_analysis 0 [get_ports $flow_free_inputs]
  }
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[get_property $path endpoint] instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[get_property $path startpoint] instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  if {$freed} {
    free_test_inputs
  }
  return $registers
}

# Each register's clock arrival against the mean of all registers at each
# corner, as the port budgets count it: insertion delay, register skew, and
# the port registers' worst distance from the mean and their count outside
# the window.
proc report_clock_arrival {name} {
  global build clock_port port_register_window
  set ports [port_registers]
  lassign [::clock_arrival::measure $clock_port] clock pins means
  set report [open $build/$name.clock w]
  puts $report [format "%-8s %10s %10s %10s %12s %8s" corner mean_ps skew_ps port_regs worst_port_ps outside]
  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set all {}
    set port_offsets {}
    dict for {pin corners} $pins {
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      lappend all $offset
      if {[dict exists $ports [get_full_name [$pin instance]]]} {
        lappend port_offsets $offset
      }
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set worst [tcl::mathfunc::max {*}[lmap offset $port_offsets {expr {abs($offset)}}]]
    set outside [llength [lmap offset $port_offsets {if {abs($offset) > $port_register_window} {set offset} else continue}]]
    puts $report [format "%-8s %10.1f %10.1f %10d %12.1f %8d" $corner [expr {$mean * 1e12}] $skew [llength $port_offsets] $worst $outside]
    puts [format "%s: clock at %s, insertion %.1f ps, register skew %.1f ps, port registers within %.1f ps of the mean, %d outside %d ps" \
      $name $corner [expr {$mean * 1e12}] $skew $worst $outside $port_register_window]
  }

  # registers ordered by their distance from the mean at the slow corner
  puts $report ""
  set rows {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    set row [list $inst [expr {[dict exists $ports $inst] ? "port" : "-"}]]
    foreach corner [dict keys $means] {
      lappend row [format %.1f [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]]
    }
    lappend rows $row
  }
  foreach row [lsort -real -decreasing -index 2 $rows] {
    puts $report [join $row " "]
  }
  close $report
}

# The placement regions are released once the cells are placed. Clock and
# repair buffers that land inside a region belong to no group, and the
# legalizer would move them out of it, clock buffers by up to 25 um; adding
# them to the group instead made it move 7,900 cells and grow the wire
# length by 59%.
proc release_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr released
  }
  puts "release_regions: $released placement regions released"
}


proc report_timing_summary {stage} {
  report_clock_arrival $stage
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Setup, then hold at both corners, with the flow's margins for extraction
# and for flat timing. The scan inputs' hold is repaired first, on their own
# branches, and again after repair_timing, which can put a functional path's
# buffer ahead of a repair buffer that also feeds a scan input.
proc repair_with_margins {} {
  global setup_margin hold_margin scan_hold_margin
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_scan_hold $scan_hold_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -verbose
  repair_scan_hold $scan_hold_margin $setup_margin
}

# global route, a quarter of each layer's tracks held back
proc global_route_first {} {
  global min_routing_layer max_routing_layer build
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $build/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_timing_summary 5_1_grt_first
}

# the nets that repair changed are routed again
proc reroute_repaired {} {
  global build
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
  check_placement -verbose
}

# parasitics of the routed wires, one rule set for every corner, read for both
proc extract_to {spef} {
  global platform_dir
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Fill, the final database, DEF, netlist and GDS, then extracted timing.
# Blocks placed in the design bring their abstracts and layouts.
proc finish_layout {block_lefs block_gds} {
  global build design vt_list platform_dir sdc_file

  # Every row is filled with plain filler, each gap with the Vt of its
  # neighbours. Decap added after routing could break spacing to the wires.
  set fillers {}
  foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # database, DEF and netlist ahead of extraction, which drops the router's patches
  save_stage final
  write_def $build/final.def
  write_verilog $build/6_final.v

  # GDS streamed by KLayout with the platform's layer map. The run-time
  # technology file names the LEFs by absolute path, so the vias and blocks
  # are found wherever the DEF lies.
  set source [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $source]
  close $source
  set lef_paths [join [lmap lef [concat [lef_files $vt_list] $block_lefs] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
  regsub {<lef-files>.*</lef-files>} $technology $lef_paths technology
  set target [open $build/klayout.lyt w]
  puts -nonewline $target $technology
  close $target
  exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
    -rd in_files=[join [concat [gds_files $vt_list] $block_gds] " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build/final_partial.gds -rd tech_file=$build/klayout.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  file rename -force $build/final_partial.gds $build/final.gds

  extract_to $build/final.spef

  # The SDC is read after the parasitics, as sign-off reads it, so that the
  # port delays count from the extracted mean arrival. The test inputs keep
  # their case analysis.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc -no_timestamp $build/final.sdc

  report_clock_arrival 6_final
  report_stage 6_final
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "6_final: %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps (func, extracted)" $corner $setup $total $hold]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_wire_length -summary -detailed_route
  report_cells 6_final
}
