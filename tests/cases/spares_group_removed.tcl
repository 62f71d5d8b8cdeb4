# The flow placed one group fewer: the group whose loss leaves some cell
# farthest from a spare goes from both databases, and each of its flops is
# taken out of its chain.
set boxes [group_boxes [lindex [find_spares $block] 0]]
if {[dict size $boxes] < 2} {
  error "[dict size $boxes] complete spare groups, too few to remove one"
}
set loss [dict create]
foreach entry [reach_distances $block $boxes] {
  lassign $entry cell nearest group next
  if {![dict exists $loss $group] || $next > [dict get $loss $group]} {
    dict set loss $group $next
  }
}
lassign [lsort -real -decreasing -stride 2 -index 1 $loss] removed distance

foreach edited [list $block $reference_block] {
  set members [dict get [lindex [find_spares $edited] 0] $removed]
  set tie_nets [lmap tie {0 1} {$edited findNet spare_${removed}_low_$tie}]
  foreach net [concat $tie_nets [dict values $members]] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  dict for {inst_name inst} $members {
    if {[spare_kind $inst_name] eq "flop"} {
      set chain [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      foreach iterm [expr {$output eq "NULL" ? {} : [$output getITerms]}] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set protected [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $chain
        $load setDoNotTouch $protected
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $tie_nets {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts [format "removed: group %s from both databases, its farthest cell %.1f um from the next group" $removed $distance]
