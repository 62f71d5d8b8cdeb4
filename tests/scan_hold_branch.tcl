source tests/check_common.tcl
source tests/physical.tcl
set level [env_or LEVEL tile]
set name scan_hold_branch_$level

# Hold buffers are those of repair_timing, named holdN, and those that
# repair_scan_hold puts on a scan branch, named scan_hold_N.
set hold_pattern {^(hold[0-9]+|scan_hold_[0-9]+)$}

proc buffer_master {master} {
  regexp {^(BUF|HB)} [$master getName]
}

# A scan input takes scan data alone: the scan input of a scan flop, a
# tile's scan input in the cluster, or a scan output port.
proc scan_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match scan_in* $pin]
  }
  expr {$pin eq "SI" && [$master findMTerm SE] ne "NULL"}
}

# The inputs that a net reaches through buffers, as two lists of names: the
# scan inputs and every other input. Each net's result is kept, since the
# hold buffers of one path share their downstream nets.
proc reached_inputs {net} {
  global reached
  set key [$net getName]
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  dict set reached $key {{} {}}
  set scan {}
  set other {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[buffer_master $master]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        error "buffer [$inst getName] has no output net"
      }
      lassign [reached_inputs [$output getNet]] below_scan below_other
      lappend scan {*}$below_scan
      lappend other {*}$below_other
    } elseif {[scan_input $iterm]} {
      lappend scan [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      lappend other [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_out* [$bterm getName]]} {
      lappend scan [$bterm getName]
    } else {
      lappend other [$bterm getName]
    }
  }
  set result [list $scan $other]
  dict set reached $key $result
  return $result
}

run_check $name {
  if {$level ni {tile cluster}} {
    error "LEVEL is $level, not tile or cluster"
  }
  set database [env_or [string toupper $level]_DB build/$level/final.odb]
  set block [read_level_db $database]
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not the $level"
  }
  apply_case
  puts "$name: $database"

  # scan flops present, so that scan inputs are recognised at all
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$scan_flops == 0} {
    error "no scan flop in $database"
  }

  # every hold buffer's fan-out
  set reached [dict create]
  set counts {hold 0 scan_hold 0}
  set scan_only 0
  set shared {}
  foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    if {![buffer_master $master]} {
      error "hold buffer [$inst getName] is a [$master getName]"
    }
    dict incr counts [expr {[string match scan_hold_* [$inst getName]] ? "scan_hold" : "hold"}]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
      error "hold buffer [$inst getName] is not connected on both sides"
    }
    lassign [reached_inputs $output] scan other
    if {[llength $scan] && [llength $other]} {
      lappend shared [list [$inst getName] [$master getName] [$input getName] [$output getName] $scan $other]
    } elseif {[llength $scan]} {
      incr scan_only
    }
  }
  set buffers [expr {[dict get $counts hold] + [dict get $counts scan_hold]}]
  if {$buffers == 0} {
    error "no hold buffer (holdN or scan_hold_N) in $database"
  }

  puts [format "%s: %d scan flops, %d hold buffers of repair_timing, %d on scan branches, %d reaching scan inputs alone, %d reaching scan and other inputs" \
    $name $scan_flops [dict get $counts hold] [dict get $counts scan_hold] $scan_only [llength $shared]]
  foreach entry $shared {
    lassign $entry buffer master input output scan other
    puts [format "  %s (%s) from net %s drives net %s: %d scan inputs (%s), %d other inputs (%s)" \
      $buffer $master $input $output [llength $scan] [join [lrange $scan 0 2] ", "] \
      [llength $other] [join [lrange $other 0 2] ", "]]
  }
  set figure "hold_buffers $buffers scan_branch [dict get $counts scan_hold] shared [llength $shared]"
  set reason [join [lmap entry [lrange $shared 0 4] {lindex $entry 0}] ", "]
  if {[llength $shared] > 5} {
    append reason " and [expr {[llength $shared] - 5}] more"
  }
  summary $name [expr {[llength $shared] == 0}] $figure "hold buffers ahead of scan and other inputs: $reason"
  if {[llength $shared]} {
    exit 1
  }
}
