source tests/check_common.tcl
source tests/physical.tcl
set name vt_share
set limit 0.35

run_check $name {
  read_levels

  # cells of each Vt at each level, and for the cluster with its eight tiles
  foreach level {tile cluster} {
    set block [set ${level}_block]
    dict set counts $level {SL 0 L 0 R 0}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![logic_cell $master]} continue
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        error "[$master getName] is of no Vt of the kit"
      }
      dict with counts $level {
        incr $vt
      }
    }
  }
  set tiles [llength [lmap inst [$cluster_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  if {$tiles != 8} {
    error "$tiles tiles in the cluster, 8 expected"
  }
  foreach vt {SL L R} {
    dict set counts whole $vt [expr {[dict get $counts cluster $vt] + $tiles * [dict get $counts tile $vt]}]
  }

  set problems {}
  set figures {}
  foreach level {tile cluster whole} {
    set cells [tcl::mathop::+ {*}[dict values [dict get $counts $level]]]
    set share [expr {double([dict get $counts $level SL]) / $cells}]
    puts [format "%-8s %7d cells, SLVT %6d (%.1f%%), LVT %6d, RVT %6d" $level $cells [dict get $counts $level SL] \
      [expr {100 * $share}] [dict get $counts $level L] [dict get $counts $level R]]
    lappend figures [format "%s:%.1f%%" $level [expr {100 * $share}]]
    if {$share > $limit} {
      lappend problems [format "SLVT %.1f%% of the %s's cells, over %.0f%%" [expr {100 * $share}] $level [expr {100 * $limit}]]
    }
  }
  summary $name [expr {[llength $problems] == 0}] "slvt [join $figures { }]" [join $problems {, }]
  if {[llength $problems]} {
    exit 1
  }
}
