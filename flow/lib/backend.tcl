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

