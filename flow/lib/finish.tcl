source flow/lib/common.tcl
source flow/$design/clock.tcl
source flow/lib/backend.tcl
read_libraries
read_db $build/5_route.odb
finish_layout {} {}
