source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# The manifest of the collected hand-off, written by tclsh. Every collected
# file must have an entry below, and every entry a file.
if {$view eq "manifest"} {
  set handoff $::env(HANDOFF)
  set entries {
    tile/tile.lef {abstract of the tile} {routed tile}
    tile/tile_ss_late.lib {late timing model of the tile} {extracted tile}
    tile/tile_ss_early.lib {early timing model of the tile} {extracted tile}
    tile/tile_tt_late.lib {late timing model of the tile} {extracted tile}
    tile/tile_tt_early.lib {early timing model of the tile} {extracted tile}
    tile/tile_ff_late.lib {late timing model of the tile} {extracted tile}
    tile/tile_ff_early.lib {early timing model of the tile} {extracted tile}
    tile/tile.v {netlist of the tile, taps and fill left out} {routed tile}
    tile/tile.spef {parasitics of the tile} {nominal RC}
    tile/tile_func.sdc {constraints of the tile in func} {extracted tile}
    tile/tile_off.sdc {constraints of the tile in off} {extracted tile}
    tile/tile_shift.sdc {constraints of the tile in shift} {extracted tile}
    tile/tile.gds {layout of the tile} {routed tile}
    cluster/cluster.gds {layout of the cluster, the tiles merged} {routed cluster}
    cluster/cluster.v {netlist of the cluster's top, taps and fill left out} {routed cluster}
    cluster/tile.v {netlist of the tile, for each tile instance} {routed tile}
    cluster/cluster.spef {parasitics of the cluster's top} {nominal RC}
    cluster/tile.spef {parasitics of the tile, for each tile instance by its path} {nominal RC}
    cluster/cluster_func.sdc {constraints of the cluster in func} {extracted cluster, tiles by their models}
    cluster/cluster_off.sdc {constraints of the cluster in off} {extracted cluster, tiles by their models}
    cluster/cluster_shift.sdc {constraints of the cluster in shift} {extracted cluster, tiles by their models}
    cluster/cluster.upf {supply domains, their states and the isolation strategies} {written by hand in the names of cluster/cluster.v, read against it (handoff_upf)}
    cluster/cluster.lef {abstract of the cluster} {routed cluster}
    cluster/cluster_ss_late.lib {late timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/cluster_ss_early.lib {early timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/cluster_tt_late.lib {late timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/cluster_tt_early.lib {early timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/cluster_ff_late.lib {late timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/cluster_ff_early.lib {early timing model of the cluster} {extracted cluster, tiles by their models}
    cluster/power_sequence.rst {the Power sequence note} {document}
  }

  set channel [open $handoff/SHA256SUMS]
  set sums {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set sums [lindex $line 1] [lindex $line 0]
  }
  close $channel
  set described [lmap {file contents basis} $entries {set file}]
  foreach file [dict keys $sums] {
    if {$file ni $described} {
      error "$file is collected but has no entry in the manifest"
    }
  }
  foreach file $described {
    if {![dict exists $sums $file]} {
      error "$file has an entry in the manifest but was not collected"
    }
  }

  # corner of each timing model, as its library states it
  proc conditions {file} {
    set channel [open $file]
    set head [read $channel 4000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $head -> temperature]} {
      error "$file states no voltage or temperature"
    }
    return [format "%s V %g C" $voltage $temperature]
  }

  # a reStructuredText simple table, columns as wide as their longest entry
  proc simple_table {rows} {
    set widths [lmap cell [lindex $rows 0] {string length $cell}]
    foreach row $rows {
      set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $rule
    foreach row $rows {
      puts [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
      if {$row eq [lindex $rows 0]} {
        puts $rule
      }
    }
    puts $rule
  }

  set commit [exec git rev-parse HEAD]
  if {[catch {exec git diff --quiet HEAD}]} {
    append commit -dirty
  }
  set databases {}
  foreach level {tile cluster} {
    lappend databases "build/$level/final.odb (sha256 [string range [lindex [exec sha256sum build/$level/final.odb] 0] 0 15])"
  }
  set rows {}
  foreach line [split [exec cat signoff/pending] \n] {
    if {[regexp {^(\w+)(:?)\S*\s} $line -> key colon]} {
      dict incr rows [expr {$colon eq ":" ? $key : "project's own"}]
    }
  }

  set title "Hand-off of the Puffin-CGRA cluster"
  puts $title
  puts [string repeat = [string length $title]]
  puts ""
  puts "Run of make handoff at [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1], from commit $commit"
  puts "and the databases [join $databases { and }]."
  puts "Open rows of signoff/pending at that commit: [join [lmap {key count} $rows {string cat "$key $count"}] {, }]."
  puts ""
  puts "Files"
  puts "-----"
  puts ""
  puts "Every SS, TT and FF view rests on parasitics of nominal RC, since the kit has one extraction rule set."
  puts "The cluster's models and constraints time each tile by its pair of models. Each corner has a late and"
  puts "an early timing model, written in sessions of that corner's own from the constraints of func, without"
  puts "the port drivers and loads, and given the test ports' arcs of shift (scan_in, scan_out, scan_en and"
  puts "test_mode against their clock at 10 ns). The late model gives each output's delay arc from its latest"
  puts "path and the early model from its earliest, both without derates, since a reader applies its own to"
  puts "delay arcs. Each output's delay and slew tables are timed at the pin, over the extracted wire from its"
  puts "driving cell, at each load of the index, which starts at the pin's own capacitance. The setup and hold"
  puts "arcs, the same in both models, carry the 5% on-chip variation. A reader takes the late model with"
  puts "read_liberty -max and the early one with -min. The models carry no power and list the supplies as plain"
  puts "inputs."
  puts ""
  set rows {{file contents basis sha256}}
  foreach {file contents basis} $entries {
    if {[regexp {_(ss|tt|ff)_\w+\.lib$} $file -> corner]} {
      append contents " at [string toupper $corner] ([conditions $handoff/$file])"
    }
    lappend rows [list $file $contents $basis [string range [dict get $sums $file] 0 15]]
  }
  simple_table $rows
  puts ""
  puts "Read-back"
  puts "---------"
  puts ""
  puts "Each view is read back by the tool that uses it: the abstracts, models and netlists linked in OpenROAD"
  puts "(handoff_views), each model's arcs against the extracted timing of its level in OpenSTA (handoff_arcs),"
  puts "and the UPF by OpenROAD's read_upf with the cluster's netlist linked, every object that it names looked up"
  puts "there and every clamp of a tile output held to its strategy's signals, senses and clamp value (handoff_upf)."
  set verdicts {}
  puts "The arcs are compared on named ports, one scan chain of each level among them, and the largest"
  puts "difference of each kind is given in ps: setup and hold at inputs, the late and the early"
  puts "clock-to-output and the slew at outputs, each output under the budget's 10 fF and under 30 fF."
  set worst {}
  set loads {}
  foreach check {handoff_views handoff_arcs handoff_upf} {
    set channel [open $views/$check.result]
    foreach line [split [string trimright [read $channel]] \n] {
      if {[regexp {^(PASS|FAIL) } $line]} {
        lappend verdicts $line
      } elseif {[regexp {^\s+(tile|cluster)\s+(\w+)\s+\S+\s+(setup|hold|late|early|late_slew|early_slew)\s+(\S+)\s+\S+\s+\S+\s+(\S+)$} $line -> level corner kind load delta]} {
        if {$kind in {late early late_slew early_slew}} {
          regsub {^(late|early)_} $kind {} kind
          set kind "$kind $load fF"
          lappend loads $load
        }
        set key [list $level $corner $kind]
        set value [expr {abs($delta)}]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
    close $channel
  }
  puts ""
  puts "::"
  puts ""
  foreach line $verdicts {
    puts "  $line"
  }
  puts ""
  set kinds {setup hold}
  foreach kind {late early slew} {
    foreach load [lsort -real -unique $loads] {
      lappend kinds "$kind $load fF"
    }
  }
  set rows [list [list level corner {*}$kinds]]
  foreach level {cluster tile} {
    foreach corner {ss tt ff} {
      if {![dict exists $worst [list $level $corner setup]]} continue
      lappend rows [concat $level [string toupper $corner] [lmap kind $kinds {format %.2f [dict get $worst [list $level $corner $kind]]}]]
    }
  }
  simple_table $rows
  puts ""
  puts "Sessions"
  puts "--------"
  puts ""
  puts "::"
  puts ""
  foreach log [lsort [glob -nocomplain $views/*.log]] {
    set channel [open $log]
    set found [regexp -all -inline -line {^views: .*$} [read $channel]]
    close $channel
    foreach line $found {
      puts "  $line"
    }
  }
  exit
}

set build $::env(BUILD_DIR)
set start [clock seconds]
set_thread_count $::env(THREADS)
file mkdir $views

set macro_lefs {}
if {$design eq "cluster"} {
  set macro_lefs [list $tile_lef]
}
foreach lef [concat [lef_files $vt_list] $macro_lefs] {
  read_lef $lef
}

proc elapsed {} {
  global design view start
  puts "views: $design $view [expr {[clock seconds] - $start}] s"
}

# Constraints of one mode as sign-off reads them: after the parasitics, with
# the built tree and both corners, so that every port delay is counted from
# the register nearest the mean arrival at each corner. The written file
# stands alone, with that register named as the reference pin.
if {$view ni {func off shift}} {
  error "views: $view is no mode"
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner $vt_list] {
    read_liberty -corner $corner $lib
  }
  if {$design eq "cluster"} {
    read_tile_models $corner
  }
}
read_db $build/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc flow/$design/$view.sdc
write_sdc -no_timestamp $views/${design}_$view.sdc
elapsed
