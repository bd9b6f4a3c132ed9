# release 1.6's make include pins its own count
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
} else {
  set_thread_count 4
}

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

# A stage that times several corners names them in timing_corners before this file is sourced.
# The SRAMs have one view, which serves every corner.
if {![info exists timing_corners]} {
  set timing_corners {SS}
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_option $libdir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $libdir/$macro.lib
  }
  foreach lib $block_libs {
    read_liberty {*}$corner_option $lib
  }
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

# Steps that only the place-and-route tool offers live in the make include's hook folder. A hook
# runs at the level of the stage script, so it can read and extend the stage's variables.
proc run_hook {name} {
  set folder [env_or PNR_HOOKS ""]
  if {$folder ne "" && [file exists $folder/$name.tcl]} {
    uplevel #0 [list source $folder/$name.tcl]
  }
}

source flow/lib/spares.tcl
