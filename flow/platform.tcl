set platform_dir $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeram_32x46}

proc cell_lefs {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc cell_libs {vt corner} {
  global platform_dir
  set dir $platform_dir/lib/NLDM
  set tag [string map {L LVT R RVT SL SLVT} $vt]
  return [list \
    $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
}

proc macro_lefs {} {
  global platform_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

# the macros ship one typical view, which serves every corner
proc macro_libs {} {
  global platform_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}
