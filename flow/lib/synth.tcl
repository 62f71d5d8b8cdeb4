yosys -import

# environment first: reading Liberty can leave Tcl's env array empty
set rtl_files $::env(RTL_FILES)
set retime_depth [expr {[info exists ::env(RETIME_DEPTH)] ? $::env(RETIME_DEPTH) : ""}]
set flow_home $::env(FLOW_HOME)

source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set libraries [liberty_files slow $vt_list]

foreach lib $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy]
if {$retime_depth ne ""} {
  lappend slang_args -G RETIME_DEPTH=$retime_depth
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# keep the big units apart so that each is mapped on its own and keeps its instance path
synth -top $design -run :fine
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
synth -top $design -flatten -booth -run coarse:fine
synth -top $design -run fine: -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# register names follow the RTL
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# flops of the first Vt, each with a scan twin
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [sequential_liberty slow [lindex $vt_list 0]] {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [primary_cell BUFx2 $vt_list]"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $libraries {
  lappend liberty_args -liberty $lib
}
abc -script $flow_home/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period
opt_clean -purge

# gates take their unit's instance path when flattened
yosys rename -enumerate -pattern g_% t:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -hicell [primary_cell TIEHIx1 $vt_list] H -locell [primary_cell TIELOx1 $vt_list] L
insbuf -buf [primary_cell BUFx2 $vt_list] A Y

tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
