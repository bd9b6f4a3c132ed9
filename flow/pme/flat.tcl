# Flat timing across the hierarchy, one corner and one mode a session.
#
# Both levels' routed netlists are linked into one design, and each copy of the partition gets its
# own parasitics, so the partition is timed through its cells rather than through its view. The run
# fails (exit 1) when setup or hold slack is negative in the mode, or when the clk_core arrivals at
# all register and SRAM clock pins of both levels spread by more than flat_skew_limit.
#
# FLAT_CORNER  SS or FF
# FLAT_MODE    func, shift or mbist (the mode's SDC is constraints/pme_<mode>.sdc)
# FLAT_FAULT   optional, for the check's own test: a cell delay of this many ps is annotated on
#              the clock root buffer of the partition u_slice2, which must make the check fail
source flow/pme/config.tcl
set timing_corners [list $::env(FLAT_CORNER)]
set macro_masters [list fakeram7_64x256 $counter_sram]
set block_lefs {}
set block_libs {}
source flow/lib/setup.tcl

# the specification's limit on clk_core skew across the hierarchy, in ps
set flat_skew_limit 100.0

set corner [string tolower $::env(FLAT_CORNER)]
set mode $::env(FLAT_MODE)
if {$mode ni {func shift mbist}} {
  puts "FAIL: unknown mode '$mode'"
  exit 1
}
set tag ${mode}_$corner
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  append tag _fault
}
set failures {}

set slice_dir $::env(PNR_BLOCK_DIR)
read_verilog $slice_dir/6_final.v
read_verilog $results/6_final.v
link_design -hier $design
read_spef $results/6_final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $slice_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/pme_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  # the clock root buffer of u_slice2, as a fault planted for the check's test
  set victim u_slice2/clkbuf_0_clk_core
  if {![llength [get_cells -quiet $victim]]} {
    puts "FAIL: no cell $victim for the planted fault"
    exit 1
  }
  set_assigned_delay -cell -from $victim/A -to $victim/Y $::env(FLAT_FAULT)
  puts "flat: planted fault, $::env(FLAT_FAULT) ps on $victim"
}

# arrival at every clk_core register and macro clock pin, by level
set channel [open $results/flat_$tag.rpt w]
proc say {line} {
  global channel
  puts $line
  puts $channel $line
}
set groups {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend failures "no clk_core arrival at $name"
    continue
  }
  if {[string match u_slice* $name]} {
    set group partition
  } elseif {[string match fakeram* [get_property $inst ref_name]]} {
    set group sram
  } else {
    set group top
  }
  dict lappend groups $group [list $early $late $name]
}
foreach group {top partition sram} {
  if {![dict exists $groups $group]} {
    lappend failures "no clk_core clock pin in group $group"
  }
}
set all_early {}
set all_late {}
dict for {group arrivals} $groups {
  set early [lsort -real -index 0 $arrivals]
  set late [lsort -real -index 1 $arrivals]
  lappend all_early {*}$early
  lappend all_late {*}$late
  say [format "flat: %s %s, %d clock pins, early %.1f to %.1f, late %.1f to %.1f (%s to %s)" \
    $tag $group [llength $arrivals] [lindex $early 0 0] [lindex $early end 0] \
    [lindex $late 0 1] [lindex $late end 1] [lindex $late 0 2] [lindex $late end 2]]
}
if {[llength $all_late]} {
  set all_early [lsort -real -index 0 $all_early]
  set all_late [lsort -real -index 1 $all_late]
  set skew [expr {[lindex $all_late end 1] - [lindex $all_late 0 1]}]
  say [format "flat: %s clk_core skew %.1f late, %.1f early, over %d clock pins (limit %.1f)" $tag \
    $skew [expr {[lindex $all_early end 0] - [lindex $all_early 0 0]}] [llength $all_late] $flat_skew_limit]
  if {$skew > $flat_skew_limit} {
    lappend failures [format "clk_core skew %.1f ps over the limit of %.1f ps (%s to %s)" $skew \
      $flat_skew_limit [lindex $all_late 0 2] [lindex $all_late end 2]]
  }
}

# slack in the mode, from paths that exist: a mode with no timed path fails
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    lappend failures "no $kind path timed"
    continue
  }
  set slack [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  say [format "flat: %s %s wns %.1f tns %.1f" $tag $kind $slack $tns]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps" $kind $slack]
  }
}

foreach failure $failures {
  say "FAIL: $tag $failure"
}
if {![llength $failures]} {
  say "flat: $tag pass"
}
close $channel

report_clock_skew -digits 1 >> $results/flat_$tag.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $results/flat_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $results/flat_${tag}_hold.rpt
exit [expr {[llength $failures] ? 1 : 0}]
