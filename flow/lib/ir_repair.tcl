# Supply reinforcement
# Every gap between two M8 or M9 straps that cross the whole window takes one more strap of the net
# on its south or west side. The new straps are 1.2 um wide, because a strap of 1 um or more must
# keep 1 um from the grid's straps of 1.6 um, and they get vias wherever they cross an M7, M8 or M9
# strap of their net.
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


# Clock buffers at the macros
# Each macro clock buffer must stand clear of every macro and of the keep-out, where the core's
# straps stop short, and apart from the other macro clock buffers. One that does not is moved to
# the nearest free site that does, in the rows around its macro's clock pin.
proc macro_clock_buffers {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
        lappend found [list [$driver getInst] $iterm]
      }
    }
  }
  return $found
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clock_buffer_fits {box obstacles clearance others spacing} {
  foreach obstacle $obstacles {
    if {[box_gap $box $obstacle] < $clearance} {
      return 0
    }
  }
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {hypot(($x0 + $x1 - $ox0 - $ox1) / 2.0, ($y0 + $y1 - $oy0 - $oy1) / 2.0) < $spacing} {
      return 0
    }
  }
  return 1
}

# With a strap layer given, a buffer must also stand with its middle within reach (um) of a VDD
# strap of that layer that runs across its row, so that its current leaves the rails at once.
proc on_strap {box straps reach} {
  if {$straps eq ""} {
    return 1
  }
  lassign $box x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy0 <= $y0 && $sy1 >= $y1 && abs(($sx0 + $sx1) / 2 - $middle) <= $reach} {
      return 1
    }
  }
  return 0
}

proc spread_macro_clock_buffers {masters clearance spacing keepouts search {strap_layer ""} {strap_reach 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($clearance * $dbu)}]
  set spacing [expr {round($spacing * $dbu)}]
  set search [expr {round($search * $dbu)}]
  set reach [expr {round($strap_reach * $dbu)}]
  set straps {}
  if {$strap_layer ne ""} {
    foreach shape [supply_shapes $strap_layer 0] {
      if {[lindex $shape 0] eq "VDD"} {
        lappend straps [lrange $shape 2 5]
      }
    }
  }
  set obstacles $keepouts
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [inst_box $inst]
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }
  set pairs [macro_clock_buffers $masters]
  set placed {}
  foreach pair $pairs {
    lappend placed [inst_box [lindex $pair 0]]
  }
  set moved {}
  foreach pair $pairs index [lsearch -all $pairs *] {
    lassign $pair buffer pin
    set others [lreplace $placed $index $index]
    set box [inst_box $buffer]
    if {[clock_buffer_fits $box $obstacles $clearance $others $spacing] && [on_strap $box $straps $reach]} {
      continue
    }
    lassign [iterm_xy $pin] px py
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set near {}
    foreach cell $cells {
      if {$cell ne $buffer && [box_gap [inst_box $cell] [list $px $py $px $py]] < $search} {
        lappend near [inst_box $cell]
      }
    }
    set best ""
    foreach row $rows {
      lassign $row ry rx0 rx1 orient step
      if {abs($ry - $py) > $search} {
        continue
      }
      set first [expr {max($rx0, $px - $search)}]
      set first [expr {$rx0 + (($first - $rx0 + $step - 1) / $step) * $step}]
      for {set x $first} {$x + $width <= min($rx1, $px + $search)} {incr x $step} {
        set gap [expr {hypot($x + $width / 2.0 - $px, $ry + $height / 2.0 - $py)}]
        if {$best ne "" && $gap >= [lindex $best 0]} {
          continue
        }
        set candidate [list $x $ry [expr {$x + $width}] [expr {$ry + $height}]]
        if {![clock_buffer_fits $candidate $obstacles $clearance $others $spacing] ||
            ![on_strap $candidate $straps $reach]} {
          continue
        }
        set free 1
        foreach other $near {
          if {[lindex $other 0] < [lindex $candidate 2] && [lindex $candidate 0] < [lindex $other 2] &&
              [lindex $other 1] < [lindex $candidate 3] && [lindex $candidate 1] < [lindex $other 3]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $gap $x $ry $orient]
        }
      }
    }
    if {$best eq ""} {
      error "clock: no free site for [$buffer getName] within the search distance"
    }
    lassign $best gap x y orient
    set from [$buffer getLocation]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lset placed $index [inst_box $buffer]
    lappend moved $buffer
    puts [format "clock: %s moved from %.3f %.3f to %.3f %.3f um, %.2f um from its pin" [$buffer getName] \
      [expr {double([lindex $from 0]) / $dbu}] [expr {double([lindex $from 1]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$gap / $dbu}]]
  }
  return $moved
}

# routed nets of the moved cells are torn up and routed again on their own
proc reroute_cells {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $nets]
}
