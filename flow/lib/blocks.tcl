# Each corner of the session gets the hardened block's own view of that corner.
proc read_block_views {folder blocks} {
  foreach corner $::timing_corners {
    set corner_option {}
    if {[llength $::timing_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach block $blocks {
      read_liberty {*}$corner_option $folder/${block}_[string tolower $corner].lib
    }
  }
}

# clock arrival at each block's clock pin, beside the latency of the top's own registers
proc report_block_clocks {master port file} {
  set channel [open $file w]
  foreach corner $::timing_corners {
    foreach inst [macros_of $master] {
      set pin [get_pins [$inst getName]/$port]
      set line [format "clock: %s/%s at %s arrives %.1f early, %.1f late" [$inst getName] $port $corner \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  report_clock_latency -include_internal_latency -digits 1 >> $file
  report_clock_skew -include_internal_latency -digits 1 >> $file
}
