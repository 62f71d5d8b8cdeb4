# The cluster's abstract loses its apb_pready pin, as an abstract written from
# a database whose pin had lost its shapes would.
set source [open $lef(cluster)]
set text [read $source]
close $source
if {![regsub {\n  PIN apb_pready\n.*?\n  END apb_pready\n} $text "\n" text]} {
  error "no pin apb_pready in $lef(cluster)"
}
set lef(cluster) $work/cluster_pin_missing.lef
set target [open $lef(cluster) w]
puts -nonewline $target $text
close $target
puts "case: apb_pready taken out of the cluster's LEF"
