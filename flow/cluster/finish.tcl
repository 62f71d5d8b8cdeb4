source flow/lib/common.tcl
source flow/cluster/clock.tcl
source flow/lib/backend.tcl
read_libraries
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_liberty($corner)
}
read_db $build/5_eco.odb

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

# GDS from the DEF, the cells' layouts and the routed tile's layout, streamed
# by KLayout with the platform's layer map. The run-time technology file names
# the kit's LEFs and the tile's abstract by absolute path, so the vias and the
# tile are found wherever the DEF lies.
set tile_gds build/tile/final.gds
set source [open $platform_dir/KLayout/asap7.lyt]
set technology [read $source]
close $source
set lef_paths [join [lmap lef [concat [lef_files $vt_list] $tile_lef] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lef_paths technology
set target [open $build/klayout.lyt w]
puts -nonewline $target $technology
close $target
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files=[join [concat [gds_files $vt_list] $tile_gds] " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build/final_partial.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $build/final_partial.gds $build/final.gds

# extracted parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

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
