set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# corners by kit name: SS 0.63 V 100 C (setup and hold), FF 0.77 V 25 C (hold), TT for power
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc vt_tag {vt} {
  string map {VT ""} $vt
}

proc liberty_files {corner vts} {
  global lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vts {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc sequential_liberty {corner vt} {
  global lib_dir corner_tag
  return $lib_dir/asap7sc7p5t_SEQ_${vt}_$corner_tag($corner)_nldm_220123.lib
}

proc lef_files {vts} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc gds_files {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
  }
  return $files
}

# cell names of the first Vt, which gives flops, ties and clock buffers
proc primary_cell {name vts} {
  return ${name}_ASAP7_75t_[vt_tag [lindex $vts 0]]
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
