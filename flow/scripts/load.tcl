set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/settings/$level.tcl

# KIT
proc read_kit {corner} {
  read_lefs
  read_libs $corner
}

proc read_lefs {} {
  global platform results
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [lsort -unique [dict values $::macro_masters]] {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::block_masters {
    read_lef [file dirname $results]/$block/$block.lef
  }
}

proc read_libs {corner} {
  global platform results
  set suffix [dict get {SS SS_nldm TT TT_nldm FF FF_nldm} $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_2*.lib*] 0]
    }
  }
  foreach macro [lsort -unique [dict values $::macro_masters]] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty [file dirname $results]/$block/${block}_$corner.lib
  }
}

# STAGE DATABASE
proc load_stage {stage} {
  global results platform
  read_libs SS
  read_db $results/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_thread_count $::env(THREADS)

  # Repair keeps to the cells that synthesis may use, and may also resize
  # the scan flops that the swap made.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
}
