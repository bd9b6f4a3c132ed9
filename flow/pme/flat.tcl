source flow/pme/config.tcl
set timing_corners [list $::env(FLAT_CORNER)]
set macro_masters {fakeram7_64x256 fakeram_256x64}
set block_lefs {}
set block_libs {}
source flow/lib/setup.tcl

# Both levels' routed netlists are linked into one design, and each copy of the partition gets
# its own parasitics. The partition is then timed through its cells, not its view.
set slice_dir $::env(PNR_BLOCK_DIR)
read_verilog $slice_dir/6_final.v
read_verilog $results/6_final.v
link_design -hier $design
read_spef $results/6_final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $slice_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/pme_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# arrival at every clk_core register and macro clock pin, by level
set corner [string tolower $::env(FLAT_CORNER)]
set channel [open $results/flat_$corner.rpt w]
set groups {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  if {[string match u_slice* $name]} {
    set group partition
  } elseif {[string match fakeram* [get_property $inst ref_name]]} {
    set group sram
  } else {
    set group top
  }
  dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
}
set all_early {}
set all_late {}
dict for {group arrivals} $groups {
  set early [lsort -real -index 0 $arrivals]
  set late [lsort -real -index 1 $arrivals]
  lappend all_early {*}$early
  lappend all_late {*}$late
  set line [format "flat: %s %s, %d clock pins, early %.1f to %.1f, late %.1f to %.1f (%s to %s)" \
    $corner $group [llength $arrivals] [lindex $early 0 0] [lindex $early end 0] \
    [lindex $late 0 1] [lindex $late end 1] [lindex $late 0 2] [lindex $late end 2]]
  puts $line
  puts $channel $line
}
set all_early [lsort -real -index 0 $all_early]
set all_late [lsort -real -index 1 $all_late]
set line [format "flat: %s clk_core skew %.1f late, %.1f early, over %d clock pins" $corner \
  [expr {[lindex $all_late end 1] - [lindex $all_late 0 1]}] \
  [expr {[lindex $all_early end 0] - [lindex $all_early 0 0]}] [llength $all_late]]
puts $line
puts $channel $line
set line [format "flat: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $line
puts $channel $line
close $channel

report_clock_skew -digits 1 >> $results/flat_$corner.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $results/flat_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $results/flat_${corner}_hold.rpt
