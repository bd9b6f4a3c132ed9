set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set results $::env(PNR_RESULTS)
file mkdir $results

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libdir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macro_masters {
  read_liberty $libdir/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

proc read_constraints {} {
  foreach sdc $::env(PNR_SDC) {
    read_sdc $sdc
  }
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
