source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
foreach lef [lef_files $vt_list] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_def $::env(BUILD_DIR)/$::env(STAGE).def
