source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set seed [expr {[info exists ::env(SEED)] ? $::env(SEED) : 1}]
set time_limit 300

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    error "scan_shift: $tool not found"
  }
}

# a case edits the database before the netlist is written, and gets its own folder
read_db $build/$stage.odb
set work $build/scan_shift
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
  append work _[file rootname [file tail $::env(CASE)]]
}
set block [ord::get_db_block]
file mkdir $work

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$flops == 0 || $chains == 0} {
  error "scan_shift: $flops scan flops and $chains scan inputs in $stage"
}

# The kit has Verilog models of its RVT cells only, and every Vt has the same
# function, so the netlist is simulated on RVT names.
write_verilog $work/netlist.v
set channel [open $work/netlist.v]
set netlist [read $channel]
close $channel
regsub -all {_ASAP7_75t_(SL|L)\M} $netlist {_ASAP7_75t_R} netlist
set channel [open $work/netlist.v w]
puts -nonewline $channel $netlist
close $channel

# Flop outputs get 50 ps, so that a flop behind a clock gate, whose clock
# rises a few zero-delay events later, still takes its neighbour's old value.
set model_dir $platform_dir/verilog/stdcell
set models {}
foreach file [concat [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v] [list $model_dir/empty.v]] {
  set channel [open $file]
  append models [read $channel] \n
  close $channel
}
if {[regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $models {buf #0.05 (\1, \2);} models] == 0} {
  error "scan_shift: no flop output found in the kit's models"
}

# Timing checks and path delays play no part at zero delay, and their gates
# double the run time: they go, and the checks' delayed pins become the pins.
regsub -all {\t// Timing.*?endspecify\n} $models {} models
regsub -all {\twire delayed_[^;]*;\n} $models {} models
set models [string map {delayed_ {}} $models]

# any cell without a model: an empty module if it has no signal pins
set missing {}
foreach master [lsort -unique [regexp -all -inline -line {^\s*\w+_ASAP7_75t_R\M} $netlist]] {
  set master [string trim $master]
  if {[regexp "module $master\\M" $models]} continue
  set lef_master [[ord::get_db] findMaster [string map {_R _L} $master]]
  set signals 0
  foreach mterm [expr {$lef_master eq "NULL" ? {} : [$lef_master getMTerms]}] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$lef_master eq "NULL" || $signals} {
    lappend missing $master
    continue
  }
  append models "module $master;\nendmodule\n"
}
if {[llength $missing]} {
  error "scan_shift: no model for [join $missing {, }]"
}
set channel [open $work/cells.v w]
puts $channel $models
close $channel

# The design under test takes the bench's clock and scan pins; every other
# input is held at 0 and outputs are left open.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^(.*)\[\d+\]$} $name -> name
  dict set ports $name [$bterm getIoType]
}
set connections {}
dict for {name direction} $ports {
  if {$name eq $clock_port} {
    lappend connections "    .$name\(clk\)"
  } elseif {$name in {scan_en test_mode scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "    .$name\('0\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
set channel [open $work/dut.sv w]
puts $channel "module scan_shift_dut (
  input logic clk,
  input logic scan_en,
  input logic test_mode,
  input logic \[[expr {$chains - 1}]:0\] scan_in,
  output logic \[[expr {$chains - 1}]:0\] scan_out
);
  [$block getName] u_design (
[join $connections ,\n]
  );
endmodule"
close $channel

# compile and shift
set start [clock milliseconds]
if {[catch {exec timeout $time_limit iverilog -g2012 -o $work/shift.vvp -s scan_shift_tb \
      -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.FLOPS=$flops \
      tests/scan_shift.sv $work/dut.sv $work/netlist.v $work/cells.v 2>@1} compile_log]} {
  puts [join [lrange [lsearch -all -inline -not [split $compile_log \n] {*sorry: ifnone*}] 0 19] \n]
  error "scan_shift: iverilog failed"
}
if {[catch {exec timeout $time_limit vvp -n $work/shift.vvp +seed=$seed 2>@1} result]} {
  puts $result
  error "scan_shift: simulation failed or ran past $time_limit s"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set passed 0
set reported 0
foreach line [split $result \n] {
  if {[regexp {^chain \d+:} $line]} {
    incr reported
    puts $line
  }
  if {[regexp {^SHIFT PASS} $line]} {
    set passed 1
  }
}
if {$passed && $reported == $chains} {
  puts "PASS scan shift through $chains chains of $flops scan flops in $stage ([format %.0f $seconds] s)"
} else {
  puts [join [lsearch -all -inline -regexp -not [split $result \n] {^chain |\$finish}] \n]
  puts "FAIL scan shift in $stage"
  error "scan shift failed"
}
