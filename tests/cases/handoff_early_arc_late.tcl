# The tile's FF early model gives s_out_data[5] its late clock-to-output
# arc, as a model written from the latest path alone would. Only the tile at
# FF is read, whose models pass without this case.
set levels {tile}
set corners {fast}
set port {s_out_data[5]}

proc pin_block {file pin} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$first < 0} {
    error "no pin $pin in $file"
  }
  set depth 0
  for {set last $first} {$last < [llength $lines]} {incr last} {
    set line [lindex $lines $last]
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth == 0} break
  }
  list $lines $first $last
}

set copy $work/tile_ff_early_arc_late.lib
if {![info exists ::env(SESSION)]} {
  lassign [pin_block $liberty(tile,fast,early) $port] early_lines first last
  lassign [pin_block $liberty(tile,fast,late) $port] late_lines late_first late_last
  set lines [lreplace $early_lines $first $last {*}[lrange $late_lines $late_first $late_last]]
  file mkdir $work
  set channel [open $copy w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "case: the tile's FF early model with the late arc of $port"
}
set liberty(tile,fast,early) $copy
