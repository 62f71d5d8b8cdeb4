# The tile's FF late model gives scan_out[0] delay tables of half their slope
# about the budget's load, as a model right at 10 fF alone would be. Only the
# tile at FF is read, whose models pass without this case.
set levels {tile}
set corners {fast}
set port {scan_out[0]}

set copy $work/tile_ff_right_at_budget.lib
if {![info exists ::env(SESSION)]} {
  set channel [open $liberty(tile,fast,late)]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -exact $lines "    pin(\"$port\") \{"]
  if {$first < 0} {
    error "no pin $port in $liberty(tile,fast,late)"
  }
  set table ""
  set changed 0
  for {set number $first} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
      set budget [expr {$capacitance + 10}]
    } elseif {[regexp {^\s*(\w+)\(template_\d+\) \{} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent values]} {
      set values [split $values ,]
      # the table's delay at the budget's load, between its points
      set upper 1
      while {$upper < [llength $index] - 1 && [lindex $index $upper] < $budget} {
        incr upper
      }
      lassign [lrange $index $upper-1 $upper] x0 x1
      lassign [lrange $values $upper-1 $upper] y0 y1
      set pivot [expr {$y0 + ($y1 - $y0) * ($budget - $x0) / ($x1 - $x0)}]
      set values [lmap value $values {format %.5f [expr {$pivot + ($value - $pivot) / 2}]}]
      lset lines $number "${indent}values(\"[join $values ,]\");"
      incr changed
      if {$changed == 2} break
    }
  }
  if {$changed != 2} {
    error "$port in $liberty(tile,fast,late) has $changed delay tables, 2 expected"
  }
  file mkdir $work
  set channel [open $copy w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "case: the tile's FF late model with delay tables of $port at half their slope about 10 fF"
}
set liberty(tile,fast,late) $copy
