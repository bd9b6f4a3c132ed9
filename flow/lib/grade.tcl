# Procedures that a speed grade's settings call. Release 1.1's settings call none of them.

# Registers placed beside their port before global placement
# Each pair names a port and the register that drives or takes it. The register goes to the first
# free site of the row that lies rows_in rows inside the core from the port's edge, at the port's x
# (or y on an east or west edge), and stays FIRM through global and detailed placement, so that
# the placer draws its logic towards it; release_pin_registers then gives it back to legalization.
proc place_at_pins {pairs rows_in} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set placed {}
  foreach {port name} $pairs {
    set bterm [$block findBTerm $port]
    set inst [$block findInst $name]
    if {$bterm eq "NULL" || $inst eq "NULL"} {
      error "place_at_pins: no port $port or no instance $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    # the row rows_in rows from the nearest horizontal core edge
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
      list $row [[$row getBBox] yMin]
    }]]
    set south [expr {abs($py - [$core yMin]) < abs($py - [$core yMax])}]
    set index [expr {$south ? $rows_in : [llength $rows] - 1 - $rows_in}]
    set found ""
    # rows are cut at macros: take the first of the chosen height that spans the port's x
    foreach entry $rows {
      lassign $entry row y
      set rbox [$row getBBox]
      if {$y != [lindex $rows $index 1] || $px < [$rbox xMin] || $px > [$rbox xMax]} {
        continue
      }
      set found $row
    }
    if {$found eq ""} {
      error "place_at_pins: no row $rows_in rows in at the x of $port"
    }
    set rbox [$found getBBox]
    set site [[$found getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set y [$rbox yMin]
    set x [expr {[$rbox xMin] + (($px - $width / 2 - [$rbox xMin]) / $site) * $site}]
    # the nearest free sites, stepping out from the port's x
    set taken {}
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$other getPlacementStatus] ne "NONE" && [$obox yMin] < $y + $height && [$obox yMax] > $y} {
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    set chosen ""
    for {set step 0} {$step < 200 && $chosen eq ""} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        if {$candidate < [$rbox xMin] || $candidate + $width > [$rbox xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
            set free 0
            break
          }
        }
        if {$free} {
          set chosen $candidate
          break
        }
      }
    }
    if {$chosen eq ""} {
      error "place_at_pins: no free site for $name near $port"
    }
    $inst setOrient [$found getOrient]
    $inst setLocation $chosen $y
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "pin registers: %s at %.3f %.3f um, beside port %s at %.3f %.3f um" $name \
      [expr {double($chosen) / $dbu}] [expr {double($y) / $dbu}] $port [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  return $placed
}

proc release_pin_registers {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Straps at half the grid's pitch
# In each window {x0 y0 x1 y1} (um), between every two neighbouring vertical straps of a net on the
# layer that run through the whole window's height, one more strap of that net is drawn halfway, as
# high as the window, with copies of the grid's own vias of the neighbour strap whose lower layer is
# one of via_layers. Straps more than a pitch apart (at a macro or the keep-out) get none between
# them, nor does a place within the halo of a macro.
proc add_half_pitch_straps {layer windows pitch halo via_layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch * $dbu)}]
  set halo [expr {round($halo * $dbu)}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set straps 0
  set vias 0
  foreach window $windows {
    lassign [lmap value $window {expr {round($value * $dbu)}}] wx0 wy0 wx1 wy1
    foreach net {VDD VSS} {
      set swire [lindex [[$block findNet $net] getSWires] 0]
      set shapes {}
      set via_shapes {}
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia]} {
            lappend via_shapes $shape
            continue
          }
          # a strap that runs through the window, but for its ends at the core's edge rows
          set y0 [expr {max([$shape yMin], $wy0)}]
          set y1 [expr {min([$shape yMax], $wy1)}]
          if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] >= $wx0 && [$shape xMax] <= $wx1 &&
              $y1 - $y0 >= $wy1 - $wy0 - $dbu} {
            lappend shapes [list [$shape xMin] [$shape xMax] $y0 $y1]
          }
        }
      }
      set shapes [lsort -integer -index 0 -unique $shapes]
      foreach low [lrange $shapes 0 end-1] high [lrange $shapes 1 end] {
        lassign $low x0 x1 y0 y1
        set shift [expr {([lindex $high 0] - $x0) / 2}]
        if {[lindex $high 0] - $x0 > $pitch} {
          continue
        }
        set nx0 [expr {$x0 + $shift}]
        set nx1 [expr {$x1 + $shift}]
        set clear 1
        foreach box $macros {
          lassign $box mx0 my0 mx1 my1
          if {$nx0 < $mx1 && $nx1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        odb::dbSBox_create $swire $tech_layer $nx0 $y0 $nx1 $y1 STRIPE
        incr straps
        foreach shape $via_shapes {
          set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
            continue
          }
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          if {[[$via getBottomLayer] getName] ni $via_layers} {
            continue
          }
          odb::dbSBox_create $swire $via [expr {$cx + $shift}] $cy STRIPE
          incr vias
        }
      }
    }
  }
  return [list $straps $vias]
}

# Straps over the port-buffer rows
# A second M5 pair halfway between each two of the grid's own over a band along the south and the
# north core edge (one band for both, or a south band and a north band, in um), with copies of the
# via stacks down to the M2 rails and of the vias up to M6.
proc add_edge_straps {layer band pitch halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {expr {double($value) / $dbu}}] cx0 cy0 cx1 cy1
  lassign [concat $band $band] south north
  set below {}
  foreach tech [[ord::get_db_tech] getLayers] {
    if {[$tech getType] eq "ROUTING"} {
      lappend below [$tech getName]
      if {[$tech getName] eq $layer} {
        break
      }
    }
  }
  lassign [add_half_pitch_straps $layer [list [list $cx0 $cy0 $cx1 [expr {$cy0 + $south}]] \
    [list $cx0 [expr {$cy1 - $north}] $cx1 $cy1]] $pitch $halo $below] straps vias
  puts [format "edge straps: %d %s straps and %d vias in bands of %.2f um (south) and %.2f um (north)" \
    $straps $layer $vias $south $north]
}

# Pins as released
# A grade drops into the released level's place, so its signal pins are copied from the released
# DEF instead of being placed anew: each port's layer, box and placement status, as the DEF's PINS
# section gives them (one shape a port, orientation N). A port that the DEF lacks, or a DEF port
# that the netlist lacks, stops the flow. Supply pins come from the power grid.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "copy_pins: $def_file has no PINS section"
  }
  set released {}
  foreach statement [split [string map {";" "\x01"} $section] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name]} {
      continue
    }
    if {[regexp {USE (POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
      error "copy_pins: cannot read the pin $name in $def_file"
    }
    if {$orient ne "N" || [regexp -all {\+ LAYER} $statement] != 1} {
      error "copy_pins: the pin $name in $def_file is not one shape in orientation N"
    }
    dict set released [string map {"\\" ""} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}] $status]
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $released $name]} {
      error "copy_pins: the port $name is not in $def_file"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    lassign [dict get $released $name] layer x0 y0 x1 y1 status
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    dict unset released $name
    incr copied
  }
  if {[dict size $released]} {
    error "copy_pins: the netlist lacks the ports [dict keys $released] of $def_file"
  }
  puts "pins: $copied pins copied from $def_file"
}
