source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

# the worst setup at SS and hold at FF of each path that release 1.4 alters, on one top's routed
# layout and parasitics; a path whose net the layout lacks is marked new
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $::env(PATHS_SPEF)
}

set prdata [get_pins -hierarchical {u_apb_regs.prdata_q\[4\]$_DFFE_PP_/D}]
set flag [get_pins spare_east_channel_flop_0/D]

# label, the tapped or new net, and the endpoint (any for the net's own loads)
set paths {
  paddr_5_to_read_data       net96                           prdata
  read_start_to_read_data    _10775_                         prdata
  local_data_to_read_data    _10800_                         prdata
  flag_to_read_data          spare_east_channel_flop_0_scan_q prdata
  response_data_to_read_data _10801_                         prdata
  load_enable_n_to_flag      _10766_                         flag
  completion_to_flag         _10759_                         flag
  pslverr_to_flag            net454                          flag
  reset_to_flag              _10037_                         flag
  flag_to_flag               spare_east_channel_flop_0_scan_q flag
  paddr_5                    net96                           any
  read_start                 _10775_                         any
  load_enable_n              _10766_                         any
  completion                 _10759_                         any
  pslverr                    net454                          any
  reset                      _10037_                         any
}

set channel [open $::env(PATHS_REPORT) w]
puts $channel [format "%-28s %-34s %12s %12s" path net "setup SS ps" "hold FF ps"]
foreach {label net_name endpoint} $paths {
  set net [get_nets -quiet $net_name]
  set row [format "%-28s %-34s" $label $net_name]
  if {$net eq ""} {
    append row [format " %12s %12s" new new]
    puts $channel $row
    continue
  }
  set to {}
  switch $endpoint {
    prdata { set to [list -to $prdata] }
    flag { set to [list -to $flag] }
  }
  foreach {delay corner} {max SS min FF} {
    set found [find_timing_paths -through $net {*}$to -path_delay $delay -corner $corner]
    if {[llength $found] == 0} {
      append row [format " %12s" none]
    } else {
      append row [format " %12.1f" [get_property [lindex $found 0] slack]]
    }
  }
  puts $channel $row
}
close $channel
