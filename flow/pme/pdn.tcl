source flow/pme/config.tcl
source flow/lib/setup.tcl

read_db $results/1_floorplan.odb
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

# reinforcement
# Where the static drop is worst, every gap between two M8 or M9 straps that cross the whole
# window takes one more strap of the net on its south or west side. The new straps are 1.2 um
# wide, because a strap of 1 um or more must keep 1 um from the grid's straps of 1.6 um, and
# they get vias wherever they cross an M7, M8 or M9 strap of their net.
set new_strap_width 1.2
set wide_spacing 1.0
set new_straps {}

proc supply_shapes {layer vias} {
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] != $vias} {
          continue
        }
        if {$vias} {
          set via [$shape getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $layer} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        lappend found [list $net $shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

proc fill_strap_gaps {layer window} {
  global new_strap_width wide_spacing new_straps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($new_strap_width * $dbu)}]
  set spacing [expr {round($wide_spacing * $dbu)}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  lassign $window wx0 wy0 wx1 wy1
  set straps {}
  foreach shape [supply_shapes $layer 0] {
    lassign $shape net object x0 y0 x1 y1
    if {$vertical ? ($x1 <= $wx0 || $x0 >= $wx1 || $y0 > $wy0 || $y1 < $wy1) :
                    ($y1 <= $wy0 || $y0 >= $wy1 || $x0 > $wx0 || $x1 < $wx1)} {
      continue
    }
    lappend straps [expr {$vertical ? [list $x0 $x1 $net] : [list $y0 $y1 $net]}]
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set added 0
  foreach low [lrange $straps 0 end-1] high [lrange $straps 1 end] {
    lassign $low low_start low_end net
    set start [expr {($low_end + [lindex $high 0] - $width) / 2}]
    set end [expr {$start + $width}]
    if {$start - $low_end < $spacing || $start < ($vertical ? $wx0 : $wy0) || $end > ($vertical ? $wx1 : $wy1)} {
      continue
    }
    set box [expr {$vertical ? [list $start $wy0 $end $wy1] : [list $wx0 $start $wx1 $end]}]
    odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $tech_layer {*}$box STRIPE
    dict set new_straps [list $layer {*}$box] 1
    incr added
  }
  return $added
}

# The grid's own via of each layer pair is the model, its cut rows and columns cut down to the
# crossing.
proc crossing_via {lower width height} {
  set block [ord::get_db_block]
  set name [format "%s_reinforce_%d_%d" $lower $width $height]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set model ""
  foreach shape [supply_shapes $lower 1] {
    set candidate [[lindex $shape 1] getBlockVia]
    if {[$candidate hasParams] && ($model eq "" || [lindex $shape 4] - [lindex $shape 2] > $model_width)} {
      set model $candidate
      set model_width [expr {[lindex $shape 4] - [lindex $shape 2]}]
      set model_height [expr {[lindex $shape 5] - [lindex $shape 3]}]
    }
  }
  set params [$model getViaParams]
  $params setNumCutRows [expr {int([$params getNumCutRows] * $height / double($model_height))}]
  $params setNumCutCols [expr {int([$params getNumCutCols] * $width / double($model_width))}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc add_crossing_vias {lower upper window} {
  global new_straps
  lassign $window wx0 wy0 wx1 wy1
  set added 0
  set uppers [supply_shapes $upper 0]
  foreach shape [supply_shapes $lower 0] {
    lassign $shape net object lx0 ly0 lx1 ly1
    set lower_new [dict exists $new_straps [list $lower $lx0 $ly0 $lx1 $ly1]]
    foreach other $uppers {
      lassign $other other_net other_object ux0 uy0 ux1 uy1
      if {$other_net ne $net || !($lower_new || [dict exists $new_straps [list $upper $ux0 $uy0 $ux1 $uy1]])} {
        continue
      }
      set x0 [expr {max($lx0, $ux0)}]
      set y0 [expr {max($ly0, $uy0)}]
      set x1 [expr {min($lx1, $ux1)}]
      set y1 [expr {min($ly1, $uy1)}]
      # only where each strap crosses the other in its full width
      if {$x0 < $wx0 || $y0 < $wy0 || $x1 > $wx1 || $y1 > $wy1 || [dict exists $new_straps [list via $x0 $y0]] ||
          $x1 - $x0 != min($lx1 - $lx0, $ux1 - $ux0) || $y1 - $y0 != min($ly1 - $ly0, $uy1 - $uy0)} {
        continue
      }
      set via [crossing_via $lower [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      dict set new_straps [list via $x0 $y0] 1
      incr added
    }
  }
  return $added
}

proc reinforce {window} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach value $window {
    lappend box [expr {round($value * $dbu)}]
  }
  set straps [expr {[fill_strap_gaps M8 $box] + [fill_strap_gaps M9 $box]}]
  set vias [expr {[add_crossing_vias M7 M8 $box] + [add_crossing_vias M8 M9 $box]}]
  puts [format "reinforcement: %d straps and %d vias in %.2f %.2f %.2f %.2f um" $straps $vias {*}$window]
}

# The keep-out lost its bump, so its VDD comes from the four diagonal bumps 70 um away. The
# window spans the keep-out's neighbourhood out to those bumps.
set reach [expr {$bump_pitch + $bump_size / 2}]
reinforce [list [expr {$keepout_x0 - $reach + $keepout_size / 2}] [expr {$keepout_y0 - $reach + $keepout_size / 2}] \
  [expr {$keepout_x1 + $reach - $keepout_size / 2}] [expr {$keepout_y1 + $reach - $keepout_size / 2}]]

# The staging channels above and below the keep-out carry the 256-bit copy path, the densest
# logic of the die. A column two bumps wide takes the same straps over the whole height.
set spine_x [expr {($keepout_x0 + $keepout_x1) / 2}]
reinforce [list [expr {$spine_x - $bump_size}] 0.0 [expr {$spine_x + $bump_size}] \
  [expr {double([[$block getDieArea] yMax]) / $dbu}]]

# The south channel ends at the local-write bus's output buffers, 86 um below the column's
# nearest VDD bump. The south band takes the straps out to the VDD bumps at its corners.
reinforce [list [expr {$keepout_x0 - $reach + $keepout_size / 2}] 0.0 \
  [expr {$keepout_x1 + $reach - $keepout_size / 2}] [expr {$keepout_y1 - $keepout_size / 2 - 2 * $bump_pitch + $bump_size / 2}]]

# Each partition draws over 26 mW through its pins, more than any other spot of the die.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    reinforce [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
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
