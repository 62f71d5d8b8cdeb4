# Each strategy names its tile's enable alone, as if test_mode did not open
# the clamps.
set source [open $upf]
set text [read $source]
close $source
if {[regsub -all {\[list ((?:channel|ring)_open\\\[\$index\\\]) test_mode\]} $text {\1} text] != 2
    || [regsub -all {\{low low\}} $text low text] != 2} {
  error "$upf has no channel and ring strategies with test_mode"
}
set upf $work/cluster_test_mode_left_out.upf
set target [open $upf w]
puts -nonewline $target $text
close $target
puts "case: test_mode taken out of every isolation strategy"
