# Every strategy isolates while its signals are high, the opposite of the
# clamps as built.
set source [open $upf]
set text [read $source]
close $source
if {[regsub -all {\{low low\}} $text {{high high}} text] != 2} {
  error "$upf has no channel and ring strategies with two low senses"
}
set upf $work/cluster_sense_high.upf
set target [open $upf w]
puts -nonewline $target $text
close $target
puts "case: every isolation sense turned high"
