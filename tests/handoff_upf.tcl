source tests/handoff_common.tcl
set name handoff_upf
set work [env_or WORK build/checks/$name]
set upf [env_or UPF $handoff/cluster/cluster.upf]
set netlist(cluster) [env_or NETLIST $netlist(cluster)]
set lef(tile) [env_or TILE_LEF $lef(tile)]

set problems {}
proc problem {text} {
  lappend ::problems $text
}

# A UPF command's words: keys take a value and may repeat, flags take none,
# and the one other word is the name. An option that the check does not know
# is a problem, since nothing judges it.
proc upf_options {command words keys {flags {}}} {
  set names {}
  set options {}
  while {[llength $words]} {
    set words [lassign $words word]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $keys && [llength $words]} {
      set words [lassign $words value]
      dict lappend options $word $value
    } elseif {[string match -* $word]} {
      problem "$command: option $word not read"
    } else {
      lappend names $word
    }
  }
  if {[llength $names] != 1} {
    problem "$command: [llength $names] names ([join $names {, }])"
  }
  list [lindex $names 0] $options
}

proc option {options key {default ""}} {
  if {[dict exists $options $key]} {
    return [concat {*}[dict get $options $key]]
  }
  return $default
}

proc declared {kind name} {
  dict exists $::upf_state $kind $name
}

# The database escapes the brackets of a flat name that is no bus bit, so a
# name is looked up as written and escaped.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    switch $kind {
      instance { set found [$block findInst $form] }
      port { set found [$block findBTerm $form] }
      net { set found [$block findNet $form] }
    }
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

# inputs of a master and the function of each output, from its Liberty cell
proc master_function {master} {
  global functions
  if {![info exists functions($master)]} {
    set inputs {}
    set outputs {}
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
        switch [get_property $pin direction] {
          input { lappend inputs [get_name $pin] }
          output { lappend outputs [get_name $pin] [$pin function] }
        }
      }
    }
    set functions($master) [list $inputs $outputs]
  }
  return $functions($master)
}

# a buffer or an inverter as {inverts input output}, else empty
proc repeater {instance} {
  lassign [master_function [[$instance getMaster] getName]] inputs outputs
  if {[llength $inputs] != 1 || [llength $outputs] != 2} {
    return {}
  }
  lassign $outputs output function
  switch -- $function \
    $inputs { return [list 0 $inputs $output] } \
    !$inputs { return [list 1 $inputs $output] }
  return {}
}

# The net that a signal comes from through buffers and inverters, and
# whether it arrives inverted.
proc signal_root {net} {
  set parity 0
  while 1 {
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} break
    set stage [repeater [[lindex $drivers 0] getInst]]
    if {![llength $stage]} break
    set next [[[[lindex $drivers 0] getInst] findITerm [lindex $stage 1]] getNet]
    if {$next eq "NULL"} break
    set parity [expr {$parity ^ [lindex $stage 0]}]
    set net $next
  }
  list [$net getName] $parity
}

# the pins and top ports that a net reaches through buffers and inverters
proc signal_loads {net} {
  set found [lmap port [$net getBTerms] {string cat port: [$port getName]}]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set stage [repeater [$term getInst]]
    if {![llength $stage]} {
      lappend found $term
    } elseif {[set next [[[$term getInst] findITerm [lindex $stage 2]] getNet]] ne "NULL"} {
      lappend found {*}[signal_loads $next]
    }
  }
  return $found
}

# a Liberty function with its pins at 0 or 1
proc evaluate {function values} {
  array set level $values
  expr [string map {+ || * &&} [regsub -all {\m[A-Za-z_]\w*\M} $function {$level(&)}]]
}

# scope and supplies, which OpenROAD does not read
proc upf_version {version} {}

proc set_design_top {top} {
  if {$top ne [[ord::get_db_block] getName]} {
    problem "set_design_top $top: the netlist's top is [[ord::get_db_block] getName]"
  }
}

proc set_scope {scope} {
  if {$scope ni {. /}} {
    problem "set_scope $scope: the flat netlist has no scope below its top"
  }
}

proc create_supply_port {args} {
  lassign [upf_options create_supply_port $args {-direction}] port options
  dict set ::upf_state supply_port $port {}
}

proc create_supply_net {args} {
  lassign [upf_options create_supply_net $args {} {-resolve}] net options
  dict set ::upf_state supply_net $net {}
}

proc connect_supply_net {args} {
  lassign [upf_options connect_supply_net $args {-ports}] net options
  foreach port [option $options -ports] {
    if {![declared supply_net $net] || ![declared supply_port $port]} {
      problem "connect_supply_net $net -ports $port: no such supply net or port"
    }
  }
}

proc create_supply_set {args} {
  lassign [upf_options create_supply_set $args {-function}] set options
  foreach function [dict get [dict merge {-function {}} $options] -function] {
    lassign $function role net
    if {$role ni {power ground} || ![declared supply_net $net]} {
      problem "create_supply_set $set -function {$function}: no such role or supply net"
    }
  }
  dict set ::upf_state supply_set $set {}
}

proc add_port_state {args} {
  lassign [upf_options add_port_state $args {-state}] port options
  if {![declared supply_port $port]} {
    problem "add_port_state $port: no such supply port"
  }
  foreach state [dict get [dict merge {-state {}} $options] -state] {
    dict set ::upf_state port_state $port [lindex $state 0] {}
  }
}

proc create_pst {args} {
  lassign [upf_options create_pst $args {-supplies}] pst options
  dict set ::upf_state pst $pst [option $options -supplies]
}

proc add_pst_state {args} {
  lassign [upf_options add_pst_state $args {-pst -state}] state options
  set pst [option $options -pst]
  set supplies [expr {[declared pst $pst] ? [dict get $::upf_state pst $pst] : {}}]
  set states [option $options -state]
  if {![llength $supplies] || [llength $states] != [llength $supplies]} {
    problem "add_pst_state $state: [llength $states] states for the [llength $supplies] supplies of $pst"
    return
  }
  foreach supply $supplies value $states {
    if {![dict exists $::upf_state port_state $supply $value]} {
      problem "add_pst_state $state: $supply has no state $value"
    }
  }
}

# Domains and strategies, which OpenROAD reads but looks up nothing of: each
# is checked against the netlist here and then given to OpenROAD's own
# command with the options that it takes.
if {[info exists ::env(SESSION)]} {
  rename create_power_domain openroad_create_power_domain
  rename set_level_shifter openroad_set_level_shifter
  rename set_isolation openroad_set_isolation
}

proc create_power_domain {args} {
  lassign [upf_options create_power_domain $args {-elements -supply} {-include_scope}] domain options
  foreach element [option $options -elements] {
    set instance [find_object instance $element]
    if {$instance eq ""} {
      problem "power domain $domain: no instance $element in the netlist"
    } else {
      dict set ::upf_state domain_of [$instance getName] $domain
    }
  }
  foreach {role set} [option $options -supply] {
    if {![declared supply_set $set]} {
      problem "power domain $domain: no supply set $set"
    }
  }
  dict set ::upf_state domain $domain {}
  openroad_create_power_domain $domain -elements [option $options -elements]
}

proc set_level_shifter {args} {
  lassign [upf_options set_level_shifter $args {-domain -applies_to} {-no_shift}] strategy options
  if {![declared domain [option $options -domain]]} {
    problem "level shifter $strategy: no power domain [option $options -domain]"
    return
  }
  openroad_set_level_shifter {*}$args
}

proc set_isolation {args} {
  lassign [upf_options set_isolation $args {-domain -elements -applies_to -clamp_value -isolation_supply_set -isolation_signal -isolation_sense -location}] strategy options
  set domain [option $options -domain]
  set applies_to [option $options -applies_to both]
  set clamp [option $options -clamp_value 0]
  set signals [option $options -isolation_signal]
  set senses [option $options -isolation_sense [lrepeat [llength $signals] high]]
  if {![declared domain $domain]} {
    problem "isolation $strategy: no power domain $domain"
    return
  }
  if {![declared supply_set [option $options -isolation_supply_set]]} {
    problem "isolation $strategy: no supply set [option $options -isolation_supply_set]"
  }
  if {$clamp ni {0 1} || ![llength $signals] || [llength $senses] != [llength $signals] || [llength [lsearch -all -not -regexp $senses {^(high|low)$}]]} {
    problem "isolation $strategy: clamp $clamp, signals $signals and senses $senses, which the check cannot judge"
    return
  }

  # the elements' pins bit by bit, on instances of the domain
  set pins {}
  foreach element [option $options -elements] {
    set instance [find_object instance [file dirname $element]]
    if {$instance eq "" || ![dict exists $::upf_state domain_of [$instance getName]] || [dict get $::upf_state domain_of [$instance getName]] ne $domain} {
      problem "isolation $strategy: element $element is on no instance of $domain"
      continue
    }
    set bits [lmap term [$instance getITerms] {
      expr {[regexp "^[file tail $element](\\\[\\d+\\\])?$" [[$term getMTerm] getName]] ? $term : [continue]}
    }]
    if {![llength $bits]} {
      problem "isolation $strategy: element $element names no pin of the netlist"
    }
    foreach term $bits {
      set direction [string tolower [[$term getMTerm] getIoType]]
      if {$applies_to ne "both" && "${direction}s" ne $applies_to} {
        problem "isolation $strategy: [$instance getName]/[[$term getMTerm] getName] is an $direction"
      }
      lappend pins $term
    }
  }

  # each signal as the net that it comes from, at the level that isolates
  set roots {}
  foreach signal $signals sense $senses {
    set port [find_object port $signal]
    set net [expr {$port ne "" ? [$port getNet] : [find_object net $signal]}]
    if {$net eq "" || $net eq "NULL"} {
      problem "isolation $strategy: no net or port $signal in the netlist"
      continue
    }
    lassign [signal_root $net] root parity
    dict set roots $root [list $signal [expr {$sense eq "high"}] $parity]
  }
  dict set ::upf_state isolation $strategy [dict create pins $pins roots $roots clamp $clamp complete [expr {[dict size $roots] == [llength $signals]}]]
  openroad_set_isolation $strategy -domain $domain -applies_to $applies_to -clamp_value $clamp \
    -isolation_signal $signals -isolation_sense $senses -location [option $options -location self]
}

# The clamps of one strategy as built: each load of an element's pin, through
# buffers and inverters, is a gate whose other inputs come from the
# strategy's signals alone, every signal among them. The gate gives the clamp
# value while every signal is at its isolating level and the data otherwise.
proc check_clamps {strategy isolation} {
  set roots [dict get $isolation roots]
  set clamp [dict get $isolation clamp]
  set clamps 0
  set missed {}
  foreach term [dict get $isolation pins] {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term getNet] eq "NULL"} continue
    foreach gate [signal_loads [$term getNet]] {
      if {[string match port:* $gate]} {
        lappend missed "$pin reaches port [string range $gate 5 end] unclamped"
        continue
      }
      set instance [$gate getInst]
      set cell "[$instance getName] ([[$instance getMaster] getName])"
      lassign [master_function [[$instance getMaster] getName]] inputs outputs
      if {[llength $outputs] != 2} {
        lappend missed "$pin reaches $cell, which is no clamp"
        continue
      }
      set data [[$gate getMTerm] getName]
      set sources {}
      set strangers {}
      foreach input $inputs {
        if {$input eq $data} continue
        set net [[$instance findITerm $input] getNet]
        lassign [expr {$net eq "NULL" ? {open 0} : [signal_root $net]}] root parity
        if {[dict exists $roots $root]} {
          dict set sources $input [list $root $parity]
        } else {
          lappend strangers "$input comes from $root, which the strategy does not name"
        }
      }
      set absent [lmap root [dict keys $roots] {
        expr {$root in [lmap {input source} $sources {lindex $source 0}] ? [continue] : [lindex [dict get $roots $root] 0]}
      }]
      if {[llength $strangers] || [llength $absent]} {
        lappend missed "$pin reaches $cell: [join [concat $strangers [lmap signal $absent {string cat "no input comes from $signal"}]] {; }]"
        continue
      }

      # every setting of the signals, with the data at 0 and at 1
      set function [lindex $outputs 1]
      set wrong ""
      for {set setting 0} {$setting < (1 << [dict size $roots]) && $wrong eq ""} {incr setting} {
        set levels {}
        set isolating 1
        set index 0
        dict for {root described} $roots {
          lassign $described signal active
          dict set levels $root [expr {($setting >> $index) & 1}]
          set isolating [expr {$isolating && [dict get $levels $root] == $active}]
          incr index
        }
        foreach value {0 1} {
          set values [list $data $value]
          dict for {input source} $sources {
            lassign $source root parity
            lappend values $input [expr {[dict get $levels $root] ^ [lindex [dict get $roots $root] 2] ^ $parity}]
          }
          set expected [expr {$isolating ? $clamp : $value}]
          if {[evaluate $function $values] != $expected} {
            set wrong "$function is not $expected with [join [lmap {root level} $levels {string cat [lindex [dict get $roots $root] 0] = $level}] {, }] and the data at $value"
            break
          }
        }
      }
      if {$wrong ne ""} {
        lappend missed "$pin reaches $cell, whose $wrong"
        continue
      }
      incr clamps
    }
  }
  if {[llength $missed]} {
    problem "isolation $strategy: [llength $missed] pins not clamped as described, first [lindex $missed 0]"
  }
  return $clamps
}

# Session read: the cluster's netlist linked with each tile from its
# abstract, and the UPF read by OpenROAD's read_upf.
proc session_read {} {
  global vt_list lef netlist upf upf_state problems
  foreach file [concat [lef_files $vt_list] [list $lef(tile)]] {
    require_files $file
    read_lef $file
  }
  foreach file [liberty_files slow $vt_list] {
    require_files $file
    read_liberty $file
  }
  require_files $netlist(cluster) $upf
  read_verilog $netlist(cluster)
  link_design cluster
  set upf_state [dict create supply_port {} supply_net {} supply_set {} port_state {} pst {} domain {} domain_of {} isolation {}]
  read_upf -file $upf

  # OpenROAD's database
  set block [ord::get_db_block]
  set domains [llength [$block getPowerDomains]]
  set isolations [llength [$block getIsolations]]
  if {$domains != [dict size [dict get $upf_state domain]]} {
    problem "OpenROAD holds $domains power domains of [dict size [dict get $upf_state domain]]"
  }

  # every output of a domain's element in one strategy
  set covered {}
  dict for {strategy isolation} [dict get $upf_state isolation] {
    foreach term [dict get $isolation pins] {
      dict lappend covered $term $strategy
    }
  }
  set uncovered {}
  foreach instance [dict keys [dict get $upf_state domain_of]] {
    foreach term [[$block findInst $instance] getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL" || [[$term getMTerm] getIoType] ne "OUTPUT"} continue
      if {![dict exists $covered $term] || [llength [dict get $covered $term]] != 1} {
        lappend uncovered $instance/[[$term getMTerm] getName]
      }
    }
  }
  if {[llength $uncovered]} {
    problem "[llength $uncovered] outputs of domain elements in no isolation strategy or in more than one ([join [lrange $uncovered 0 4] {, }])"
  }

  set clamps 0
  dict for {strategy isolation} [dict get $upf_state isolation] {
    if {[dict get $isolation complete]} {
      incr clamps [check_clamps $strategy $isolation]
    }
  }
  puts "READ [file tail $upf] on [file tail $netlist(cluster)]: $domains power domains, $isolations isolation strategies, [dict size $covered] pins, $clamps clamps as described"
  foreach problem $problems {
    puts "PROBLEM $problem"
  }
  puts "SESSION [llength $problems] problems"
}

if {[info exists ::env(SESSION)]} {
  run_check $name {
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      require_files $::env(CASE)
      source $::env(CASE)
    }
    session_read
  }
  exit 0
}

run_check $name {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    append work _[file rootname [file tail $::env(CASE)]]
  }
  file delete -force $work
  file mkdir $work
  set entry [dict create SESSION read WORK $work HANDOFF $handoff UPF $upf NETLIST $netlist(cluster) TILE_LEF $lef(tile) tool openroad log $work/read.log]
  if {[info exists ::env(CASE)]} {
    dict set entry CASE $::env(CASE)
  }
  set text [lindex [run_sessions_of tests/handoff_upf.tcl [list $entry]] 0]
  if {![regexp -line {^SESSION (\d+) problems$} $text] || ![regexp -line {^READ (.*)$} $text -> figure]} {
    puts [join [lrange [split $text \n] end-10 end] \n]
    error "the UPF read gave no result, see $work/read.log"
  }
  foreach line [regexp -all -inline -line {^case: .*$} $text] {
    puts $line
  }
  set found [lmap {line problem} [regexp -all -inline -line {^PROBLEM (.*)$} $text] {set problem}]
  foreach problem $found {
    puts "  $problem"
  }
  summary $name [expr {[llength $found] == 0}] $figure "[llength $found] problems"
  if {[llength $found]} {
    exit 1
  }
}
