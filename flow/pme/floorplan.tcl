source flow/pme/config.tcl
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

read_verilog $::env(PNR_NETLIST)
link_design $design

set site_width 0.054
set row_height 0.27
set track_step 0.192
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# partition footprint from its abstract
set slice_master [[ord::get_db] findMaster $partition]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set slices [macros_of $partition]
set staging [macros_of fakeram7_64x256]
if {[llength $slices] != 4 || [llength $staging] != 8} {
  error "expected four partitions and eight staging SRAMs"
}
set staging_width 33.25
set staging_height 46.8

# height from the columns of partitions
set core_x0 $die_margin
set core_y0 $die_margin
# The partition's pins are on M4, at 12 nm plus a multiple of 48 nm from its origin, as are the
# top's M4 tracks from the die's. A north copy (R0, MY) keeps them on track at any multiple of
# 48 nm. A south copy (MX, R180) puts a pin at y + height - 12 - 48k, which is on track where
# y + height is 24 nm past a multiple of 48.
set height_nm [expr {round($slice_height * 1000)}]
set flip_offset [expr {((2 * 12 - $height_nm) % 48) / 1000.0}]
set south_y [expr {[snap $core_y0 $track_step] + $flip_offset}]
set north_y [snap_down [expr {$south_y + $slice_height + $partition_channel}] $track_step]
set channel [expr {$north_y - $south_y - $slice_height}]
set core_height [expr {ceil(($north_y + $slice_height - $core_y0) / $row_height - 1e-9) * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]

set cell_area [scan_cell_area]
set sram_area 0.0
foreach macro $staging {
  set sram_area [expr {$sram_area + [master_area [$macro getMaster]]}]
}
set keepout_area [expr {$keepout_size * $keepout_size}]
puts [format "outline: top cells as scan flops %.1f um2, staging SRAMs %.1f um2, partition %.3f x %.3f um" \
  $cell_area $sram_area $slice_width $slice_height]

proc own_core {} {
  global core_width core_height slice_width slice_height keepout_area
  return [expr {$core_width * $core_height - 4 * $slice_width * $slice_height - $keepout_area}]
}

# partitions
# West copies are R0 and east copies MY, so every partition's pins face the spine. The south
# copies are flipped about the x axis as well (MX and R180), which brings their pins, at the
# south end of the master's spine edge, up to the middle band beside the north copies' pins.
proc place_partitions {} {
  global slices core_x0 core_x1 north_y south_y slice_width spine_x0 spine_x1
  # The partition's M5 tracks meet the top's over its pins, for the vias that reach them: a west
  # copy starts at a multiple of 48 nm, and a mirrored east copy ends 24 nm past one.
  set width_nm [expr {round($slice_width * 1000)}]
  set west_x [expr {ceil($core_x0 / 0.048 - 1e-9) * 0.048}]
  set east_offset [expr {((24 - $width_nm) % 48) / 1000.0}]
  set east_x [expr {[snap_down [expr {$core_x1 - $slice_width - $east_offset}] 0.048] + $east_offset}]
  set spine_x0 [expr {$west_x + $slice_width}]
  set spine_x1 $east_x
  foreach slice $slices {x y orient} [list $west_x $north_y R0 $west_x $south_y MX \
                                            $east_x $north_y MY $east_x $south_y R180] {
    place_fixed $slice $x $y $orient
  }
}

# staging SRAMs
# Two columns of two in each outer band, pins turned to a centre channel that carries the
# 256-bit buses. Macros 2s and 2s+1 hold slot s and share a row, one on each side.
proc place_staging {} {
  global staging spine_x0 spine_x1 spine_center staging_channel staging_width staging_height
  global core_y0 core_y1 row_height site_width
  set spine_center [expr {($spine_x0 + $spine_x1) / 2}]
  set west [snap [expr {$spine_center - $staging_channel / 2 - $staging_width}] $site_width]
  set east [snap [expr {$spine_center + $staging_channel / 2}] $site_width]
  # The M4 pins meet their tracks where y is a multiple of 0.048 um, and a step of 2.16 um also
  # keeps whole rows.
  set y_step 2.16
  set upper [snap_down [expr {$core_y1 - $staging_height}] $y_step]
  set lower [snap_down [expr {$upper - $staging_height}] $y_step]
  set bottom [expr {ceil($core_y0 / $y_step - 1e-9) * $y_step}]
  set above_bottom [expr {ceil(($bottom + $staging_height) / $y_step - 1e-9) * $y_step}]
  foreach {west_macro east_macro} $staging y [list $upper $lower $above_bottom $bottom] {
    place_fixed $west_macro $west $y MY
    place_fixed $east_macro $east $y R0
  }
}

# thermal monitor keep-out
# No cells and no wires below M8, near the north edge of the middle band on the buses' path.
proc place_keepout {} {
  global core_y0 core_y1 staging_height macro_halo middle_band_height spine_center keepout_size
  global band_top band_bottom keepout dbu keepout_gap keepout_halo
  set north_band [expr {$core_y1 - 2 * $staging_height - 2 * $macro_halo}]
  set south_band [expr {$core_y0 + 2 * $staging_height + 2 * $macro_halo}]
  set middle_height [expr {min($middle_band_height, $north_band - $south_band)}]
  set middle_y [expr {($core_y0 + $core_y1) / 2}]
  set band_top [expr {$middle_y + $middle_height / 2}]
  set band_bottom [expr {$middle_y - $middle_height / 2}]
  set keepout_top [expr {$band_top - $keepout_gap}]
  set keepout [list [expr {$spine_center - $keepout_size / 2}] [expr {$keepout_top - $keepout_size}] \
                    [expr {$spine_center + $keepout_size / 2}] $keepout_top]
  lassign $keepout kx0 ky0 kx1 ky1
  set block [ord::get_db_block]
  set box [list [expr {round($kx0 * $dbu)}] [expr {round($ky0 * $dbu)}] \
                [expr {round($kx1 * $dbu)}] [expr {round($ky1 * $dbu)}]]
  odb::dbBlockage_create $block {*}$box
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M8 V8 M9 V9 Pad}} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
  # Rows stop a halo short of the keep-out, so that the gcells along its edges keep their tracks for
  # the wires that pass it.
  cut_rows_at [list [expr {$kx0 - $keepout_halo}] [expr {$ky0 - $keepout_halo}] \
                    [expr {$kx1 + $keepout_halo}] [expr {$ky1 + $keepout_halo}]]
}

proc build_floorplan {spine_width} {
  global core_x0 core_x1 core_y0 core_y1 core_width slice_width site_width die_margin
  global platform macro_halo
  set core_width [snap [expr {2 * $slice_width + $spine_width}] $site_width]
  set core_x1 [expr {$core_x0 + $core_width}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  place_partitions
  place_staging
  place_keepout
  insert_taps $macro_halo
}

proc clear_floorplan {} {
  remove_taps
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}

# spine width
# The spine takes the top's own cells and the staging SRAMs at the target utilization, over the
# core less the partitions and the keep-out. The taps' share is measured on a trial floorplan.
set spine_for_staging [expr {2 * ($staging_width + $macro_halo) + $staging_channel}]
set own_area [expr {($cell_area + $sram_area) / $target_utilization}]
set trial_spine [expr {($own_area + $keepout_area - 2 * $slice_width * $channel) / $core_height}]
build_floorplan [expr {max($trial_spine, $spine_for_staging)}]
set tap_area [tap_area]
clear_floorplan

set own_area [expr {($cell_area + $tap_area + $sram_area) / $target_utilization}]
set spine_for_area [expr {($own_area + $keepout_area - 2 * $slice_width * $channel) / $core_height}]
set spine_width [snap [expr {max($spine_for_area, $spine_for_staging)}] [expr {2 * $site_width}]]
puts [format "outline: spine %.2f um for area, %.2f um for the staging columns, %.3f um taken" \
  $spine_for_area $spine_for_staging $spine_width]
# The outline is frozen (config.tcl); the floorplan check then measures the utilization.
if {[info exists frozen_spine_width]} {
  puts [format "outline: spine frozen at %.3f um" $frozen_spine_width]
  set spine_width $frozen_spine_width
}
build_floorplan $spine_width
source $platform/openRoad/make_tracks.tcl
puts [format "outline: core %.3f x %.3f um, channel between partitions %.3f um" $core_width $core_height $channel]
puts [format "bands: middle band %.2f um tall, from %.2f to %.2f um" \
  [expr {$band_top - $band_bottom}] $band_bottom $band_top]
puts [format "keep-out: %.2f %.2f %.2f %.2f um" {*}$keepout]

# the cell count below includes the taps
puts [format "utilization after taps: %.2f%% of %.1f um2" \
  [expr {100 * ([scan_cell_area] + $sram_area) / [own_core]}] [own_core]]

# pins
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set channel_low [expr {$south_y + $slice_height}]
set channel_high $north_y
set west_ports [ports_matching {access* verdict*}]
set east_ports [ports_matching {apb_p* scan_* test_mode mbist_* clk_core pclk rst_core_n presetn}]
set north_ports [ports_matching {link_req_* link_rsp_*}]
set south_ports [ports_matching {local_wr_* remap_*}]
set north_span [expr {max(12.0, 0.06 * [llength $north_ports])}]
set south_span [expr {max(12.0, 0.06 * [llength $south_ports])}]
set_io_pin_constraint -pin_names $west_ports -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names $east_ports -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names $north_ports \
  -region top:[expr {$spine_center - $north_span / 2}]-[expr {$spine_center + $north_span / 2}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$spine_center - $south_span / 2}]-[expr {$spine_center + $south_span / 2}]
# a speed grade keeps the released pins
if {[info exists frozen_pins]} {
  source flow/lib/grade.tcl
  copy_pins $frozen_pins
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}
foreach side {west east north south} {
  puts "pins: [llength [set ${side}_ports]] on the $side edge"
}

# scan flops
swap_scan_flops scan_en

# spare groups
# Regions of the top's own rows: the spine's middle band, the channels between the partitions, and
# the staging channels between the SRAM columns of each outer band.
if {[spare_groups_set]} {
  set regions [dict create]
  set slice_boxes {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
  set west_boxes [lsort -real -index 1 [lmap box $slice_boxes {if {[lindex $box 0] < $spine_center} {set box} else {continue}}]]
  set east_boxes [lsort -real -index 1 [lmap box $slice_boxes {if {[lindex $box 0] > $spine_center} {set box} else {continue}}]]
  dict set regions middle_band [list $spine_x0 $band_bottom $spine_x1 $band_top]
  dict set regions west_channel [list $core_x0 [lindex $west_boxes 0 3] $spine_x0 [lindex $west_boxes 1 1]]
  dict set regions east_channel [list $spine_x1 [lindex $east_boxes 0 3] $core_x1 [lindex $east_boxes 1 1]]
  set staging_boxes {}
  foreach macro $staging {
    set box [$macro getBBox]
    lappend staging_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
  set channel_x0 [tcl::mathfunc::max {*}[lmap box $staging_boxes {if {[lindex $box 2] < $spine_center} {lindex $box 2} else {continue}}]]
  set channel_x1 [tcl::mathfunc::min {*}[lmap box $staging_boxes {if {[lindex $box 0] > $spine_center} {lindex $box 0} else {continue}}]]
  set north_y0 [tcl::mathfunc::min {*}[lmap box $staging_boxes {if {[lindex $box 1] > $band_top - 1} {lindex $box 1} else {continue}}]]
  set south_y1 [tcl::mathfunc::max {*}[lmap box $staging_boxes {if {[lindex $box 3] < $band_bottom + 1} {lindex $box 3} else {continue}}]]
  dict set regions north_channel [list [expr {$channel_x0 + $macro_halo}] $north_y0 [expr {$channel_x1 - $macro_halo}] $core_y1]
  dict set regions south_channel [list [expr {$channel_x0 + $macro_halo}] $core_y0 [expr {$channel_x1 - $macro_halo}] $south_y1]
  insert_spare_groups [spare_sites_at $regions] scan_en $spare_reach $macro_halo
}

save_stage 1_floorplan
