source flow/pme_slice/config.tcl
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

read_verilog $::env(PNR_NETLIST)
link_design $design

set site_width 0.054
set row_height 0.27

# outline from the scan netlist at the target utilization
set cell_area [scan_cell_area]
set sram_area [macro_area]
puts [format "outline: cells as scan flops %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# The outline is frozen (config.tcl): the area still gives the outline it would need, which is
# printed beside the frozen one, and the floorplan check then measures the utilization.
proc make_core {area} {
  global height_over_width die_margin site_width row_height frozen_core
  set width [snap [expr {sqrt($area / $height_over_width)}] [expr {2 * $site_width}]]
  set height [snap [expr {$width * $height_over_width}] [expr {2 * $row_height}]]
  if {[info exists frozen_core]} {
    puts [format "outline: %.3f x %.3f um for the area, frozen at %.3f x %.3f um" $width $height {*}$frozen_core]
    lassign $frozen_core width height
  }
  set x1 [expr {$die_margin + $width}]
  set y1 [expr {$die_margin + $height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $die_margin}] [expr {$y1 + $die_margin}]] \
    -core_area [list $die_margin $die_margin $x1 $y1]
  return [list $width $height]
}

# Each bank's two SRAMs face each other across the bank's pipeline. The outer one is mirrored
# so that its pins, on the left edge of the master, turn east to the logic.
proc place_srams {} {
  global bank_pipeline_width bank_spacing site_width row_height counter_sram banks_at_core_edges macro_halo
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set banks [group_by_net [macros_of $counter_sram] {addr_in[0]}]
  if {[llength $banks] != 2} {
    error "expected two banks of counter SRAMs, found [llength $banks]"
  }
  set master [[lindex $banks 0 0] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set inner_x [snap [expr {$core_x0 + $sram_width + $bank_pipeline_width}] $site_width]
  # The SRAM pins meet the M4 tracks (0.048 um pitch) only where the macro's y is a multiple of that
  # pitch. A step of 2.16 um keeps that and a whole number of rows.
  set y_step 2.16
  if {[info exists banks_at_core_edges]} {
    # banks against the north and south core edges, the height left over between them
    set north_y [snap_down [expr {$core_y1 - $sram_height}] $y_step]
    set south_y [expr {ceil($core_y0 / $y_step - 1e-9) * $y_step}]
    set gap [expr {$north_y - $south_y - $sram_height}]
    if {$gap < 2 * $macro_halo} {
      error [format "the core leaves %.2f um between the banks, less than two halos" $gap]
    }
    puts [format "banks: %.2f um between the banks, from %.2f to %.2f um" $gap [expr {$south_y + $sram_height}] $north_y]
  } else {
    set north_y [snap [expr {$middle + $bank_spacing / 2}] $y_step]
    set south_y [snap [expr {$middle - $bank_spacing / 2 - $sram_height}] $y_step]
  }
  foreach bank $banks y [list $north_y $south_y] {
    lassign $bank outer inner
    place_fixed $outer $core_x0 $y MY
    place_fixed $inner $inner_x $y R0
  }
}

# the taps' share of the core is measured on a trial floorplan
set trial_area [expr {($cell_area + $sram_area) / $target_utilization}]
lassign [make_core $trial_area] width height
place_srams
insert_taps $macro_halo
set tap_share [expr {[tap_area] / ($width * $height)}]
remove_taps

set core_area [expr {($cell_area + $sram_area) / ($target_utilization - $tap_share)}]
lassign [make_core $core_area] width height
puts [format "outline: taps %.2f%% of the core, core %.1f um2, %.3f x %.3f um" \
  [expr {100 * $tap_share}] $core_area $width $height]
source $platform/openRoad/make_tracks.tcl
place_srams
insert_taps $macro_halo
# the cell count below includes the taps
puts [format "utilization after taps: %.2f%%" [expr {100 * ([scan_cell_area] + [macro_area]) / ($width * $height)}]]

# pins
# The ports are grouped at the south end of the east edge. The top flips its south copies
# about the x axis, so the group ends up next to the die's middle band in all four copies.
# Every pin is on M4, on every other track, because a copy flipped about x can keep the pins of
# only one layer on the top's tracks.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set span [expr {max(20.0, 0.11 * [llength $ports])}]
set pin_low [expr {$core_y0 + 1.0}]
set pin_high [expr {$pin_low + $span}]
set_io_pin_constraint -pin_names $ports -region right:$pin_low-$pin_high
# a speed grade keeps the released pins
if {[info exists frozen_pins]} {
  source flow/lib/grade.tcl
  copy_pins $frozen_pins
} else {
  place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
}
puts [format "pins: %d ports on the east edge from %.1f to %.1f um" [llength $ports] $pin_low $pin_high]

# scan flops
swap_scan_flops scan_en

# spare groups
# Regions of the logic: each bank's pipeline between its two SRAMs, the gap between the banks, the
# strip along the east edge, and the bands south and north of the SRAMs.
if {[spare_groups_set]} {
  set regions [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sram_boxes {}
  foreach inst [macros_of $counter_sram] {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
  set sram_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
  set sram_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
  set sram_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
  set banks [lsort -real -index 1 [lmap bank [group_by_net [macros_of $counter_sram] {addr_in[0]}] {
    lassign [lsort -real -index 0 [lmap inst $bank {
      set box [$inst getBBox]
      lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
    }]] outer inner
    list [lindex $outer 2] [lindex $outer 1] [lindex $inner 0] [lindex $outer 3]
  }]]
  lassign $banks south_bank north_bank
  dict set regions south_pipeline $south_bank
  dict set regions north_pipeline $north_bank
  dict set regions bank_gap [list $core_x0 [lindex $south_bank 3] $sram_x1 [lindex $north_bank 1]]
  dict set regions east_strip [list $sram_x1 $core_y0 $core_x1 $core_y1]
  dict set regions south_band [list $core_x0 $core_y0 $sram_x1 $sram_y0]
  dict set regions north_band [list $core_x0 $sram_y1 $sram_x1 $core_y1]
  insert_spare_groups [spare_sites_at $regions] scan_en $spare_reach $macro_halo
}

save_stage 1_floorplan
