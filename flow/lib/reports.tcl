proc cell_summary {} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
  return [list $cells $area]
}

# one summary line for the run record, then paths and limits
proc report_stage_timing {stem} {
  set setup_corner [lindex $::timing_corners 0]
  set line [format "timing: setup %s wns %.1f tns %.1f" $setup_corner \
    [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner]]
  foreach corner $::timing_corners {
    append line [format ", hold %s %.1f tns %.1f" $corner \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  lassign [cell_summary] cells area
  append line [format ", cells %d, area %.1f um2" $cells $area]
  puts $line

  set file $stem.rpt
  set channel [open $file w]
  puts $channel $line
  close $channel
  report_clock_skew -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.rpt
  foreach corner $::timing_corners {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > ${stem}_hold_$corner.rpt
  }
  report_checks -path_delay max -corner $setup_corner -group_path_count 300 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 > ${stem}_endpoints.rpt
}
