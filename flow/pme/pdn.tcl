source flow/pme/config.tcl
source flow/lib/setup.tcl

read_db $results/1_floorplan.odb
hold_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
foreach {name value} [list keepout_x0 [$keepout_box xMin] keepout_y0 [$keepout_box yMin] \
                           keepout_x1 [$keepout_box xMax] keepout_y1 [$keepout_box yMax]] {
  set $name [expr {double($value) / $dbu}]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 run over the whole die, the keep-out included. Below M8 the grid stops at the
# keep-out's obstructions and at the partitions, which bring their own grid up to M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
if {[info exists channel_edge_strap_inset]} {
  # one more pair just inside each side of the staging channels, where the rails end at the SRAMs' halos
  set spine_center [expr {($keepout_x0 + $keepout_x1) / 2}]
  set channel_x0 0.0
  set channel_x1 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $spine_center * $dbu} {
      set channel_x0 [expr {max($channel_x0, double([$box xMax]) / $dbu + $macro_halo)}]
    } else {
      set channel_x1 [expr {min($channel_x1, double([$box xMin]) / $dbu - $macro_halo)}]
    }
  }
  set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  foreach x [list [expr {$channel_x0 + $channel_edge_strap_inset}] [expr {$channel_x1 - $channel_edge_strap_inset - 0.312}]] {
    set offset [expr {0.048 * round(($x - $core_x0) / 0.048)}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 2
    puts [format "channel edge straps: M5 pair at %.3f um" [expr {$core_x0 + $offset}]]
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays on V6 and V8 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, reached from M7 through their M6 supply pins
# Sign-off feeds each partition's current into its pins along the partition's middle, so the M7
# straps over it run at half the core's pitch to shorten the pins' way up.
define_pdn_grid -name slices -macro -cells $partition -voltage_domains CORE -halo 0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# staging SRAMs, whose supply pins run along M4
define_pdn_grid -name staging -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid staging -layers {M4 M5}

pdngen

if {[info exists edge_strap_band]} {
  source flow/lib/grade.tcl
  add_edge_straps M5 $edge_strap_band 5.5 $macro_halo
}
if {[info exists channel_strap_half_width]} {
  source flow/lib/grade.tcl
  set spine_x [expr {($keepout_x0 + $keepout_x1) / 2}]
  lassign [lmap value [list [[$block getCoreArea] yMin] [[$block getCoreArea] yMax]] \
    {expr {double($value) / $dbu}}] core_y0 core_y1
  set channel_x0 [expr {$spine_x - $channel_strap_half_width}]
  set channel_x1 [expr {$spine_x + $channel_strap_half_width}]
  lassign [add_half_pitch_straps M7 [list [list $channel_x0 $core_y0 $channel_x1 [expr {$keepout_y0 - $keepout_halo}]] \
    [list $channel_x0 [expr {$keepout_y1 + $keepout_halo}] $channel_x1 $core_y1]] 11.0 0.0 {M6 M7}] straps vias
  puts [format "channel straps: %d M7 straps and %d vias from %.2f to %.2f um, south and north of the keep-out" \
    $straps $vias $channel_x0 $channel_x1]
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# bumps
# VDD and VSS bumps alternate in a checkerboard at the bump pitch, on a grid that puts one bump
# over the keep-out. That bump feeds the thermal monitor, so it is left out of the core's sources.
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set monitor_x [expr {($keepout_x0 + $keepout_x1) / 2}]
set monitor_y [expr {($keepout_y0 + $keepout_y1) / 2}]
set half [expr {$bump_size / 2}]
set first_column [expr {-int(floor(($monitor_x - $half) / $bump_pitch))}]
set first_row [expr {-int(floor(($monitor_y - $half) / $bump_pitch))}]

proc straps_under {net layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set left [expr {double([$shape xMin]) / $dbu}]
      set right [expr {double([$shape xMax]) / $dbu}]
      set bottom [expr {double([$shape yMin]) / $dbu}]
      set top [expr {double([$shape yMax]) / $dbu}]
      if {$right > $x0 && $left < $x1 && $bottom <= $y0 && $top >= $y1} {
        lappend centres [expr {($left + $right) / 2}]
      }
    }
  }
  return [lsort -unique -real $centres]
}

set sources {VDD {} VSS {}}
set bumps 0
for {set column $first_column} {1} {incr column} {
  set x [expr {$monitor_x + $column * $bump_pitch}]
  if {$x + $half > $die_x} {
    break
  }
  for {set row $first_row} {1} {incr row} {
    set y [expr {$monitor_y + $row * $bump_pitch}]
    if {$y + $half > $die_y} {
      break
    }
    if {$column == 0 && $row == 0} {
      continue
    }
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap [straps_under $net M9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
      foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
    incr bumps
  }
}
set channel [open $results/power_sources.toml w]
puts $channel {# supply bumps of the top on the 50 um checkerboard, written by flow/pme/pdn.tcl}
puts $channel {[power]}
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $channel
puts "bumps: $bumps supply bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points on M9"

save_stage 2_pdn
