# Spare groups for metal-only changes
# A level's settings list its groups in spare_points, each as a name, a region of the floorplan, the
# point's place in that region as shares of its width and height, and the clock port whose tree the
# group's flops join. Release 1.0 and 1.1 set no groups, and then every procedure here does nothing.

# role, master, and the tie that takes its inputs
set spare_roles {
  nand2_0      NAND2x1_ASAP7_75t_R  low
  nand2_1      NAND2x1_ASAP7_75t_R  low
  nor2_0       NOR2x1_ASAP7_75t_R   high
  nor2_1       NOR2x1_ASAP7_75t_R   high
  inv_0        INVx1_ASAP7_75t_R    low
  inv_1        INVx1_ASAP7_75t_R    low
  buf          BUFx2_ASAP7_75t_R    low
  aoi22        AOI22x1_ASAP7_75t_R  low
  oai22        OAI22x1_ASAP7_75t_R  high
  xor2         XOR2x1_ASAP7_75t_R   low
  inv_strong   INVx4_ASAP7_75t_R    low
  nand2_strong NAND2x2_ASAP7_75t_R  low
  delay        HB1xp67_ASAP7_75t_R  low
  flop_0       SDFHx1_ASAP7_75t_R   flop
  flop_1       SDFHx1_ASAP7_75t_R   flop
  tie_low      TIELOx1_ASAP7_75t_R  tie
  tie_high     TIEHIx1_ASAP7_75t_R  tie
}

proc spare_groups_set {} {
  return [expr {[info exists ::spare_points] && [llength $::spare_points] > 0}]
}

# points in um from the regions that the floorplan found, a dict of name and box
proc spare_sites_at {regions} {
  set sites {}
  foreach point $::spare_points {
    lassign $point group region x_share y_share clock_port
    if {![dict exists $regions $region]} {
      error "spares: group $group names the region $region, which the floorplan does not have"
    }
    lassign [dict get $regions $region] x0 y0 x1 y1
    lappend sites [list $group [expr {$x0 + $x_share * ($x1 - $x0)}] [expr {$y0 + $y_share * ($y1 - $y0)}] $clock_port]
  }
  return $sites
}

# a spare that is held: every cell of a group but its flops
proc spare_is_held {name} {
  return [expr {[string match spare_* $name] && ![regexp {_flop_[0-9]+$} $name]}]
}

# The hold does not survive a read of the layout as DEF, so every stage sets it again after its read.
proc hold_spares {} {
  if {![spare_groups_set]} {
    return 0
  }
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {[spare_is_held [$inst getName]]} {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  puts "spares: $cells cells and $nets tie nets held"
  return $cells
}

proc free_span {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# Each cell takes the free site nearest the group's point, within reach um of it, in a row that
# keeps halo um from every macro. Cells go in role order, so a group packs into a small block.
proc place_spare_cells {insts x y reach halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set window [expr {round(($reach + 10) * $dbu)}]
  set margin [expr {round($halo * $dbu)}]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    set grow [expr {[[$other getMaster] isBlock] ? $margin : 0}]
    if {[$box xMax] + $grow < $px - $window || [$box xMin] - $grow > $px + $window ||
        [$box yMax] + $grow < $py - $window || [$box yMin] - $grow > $py + $window} {
      continue
    }
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set limit [expr {round($reach * $dbu)}]
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set ry [$rbox yMin]
      if {abs($ry + $height / 2 - $py) > $limit || [$rbox xMax] < $px - $limit || [$rbox xMin] > $px + $limit} {
        continue
      }
      set site [$row getSpacing]
      set origin [$rbox xMin]
      set first [expr {max($origin, $origin + (($px - $limit - $origin) / $site) * $site)}]
      for {set cx $first} {$cx + $width <= min([$rbox xMax], $px + $limit)} {incr cx $site} {
        lappend candidates [list [expr {hypot($cx + $width / 2 - $px, $ry + $height / 2 - $py)}] $cx $ry [$row getOrient]]
      }
    }
    set chosen ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance cx ry orient
      if {[free_span $taken $cx $ry [expr {$cx + $width}] [expr {$ry + $height}]]} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      error "spares: no free site for [$inst getName] within $reach um of $x $y"
    }
    $inst setOrient $orient
    $inst setLocation $cx $ry
    $inst setPlacementStatus FIRM
    lappend taken [list $cx $ry [expr {$cx + $width}] [expr {$ry + $height}]]
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

# groups at their points, each cell fixed in place before global placement
proc insert_spare_groups {sites scan_enable_port reach halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  foreach site $sites {
    lassign $site group x y clock_port
    set clock [[$block findBTerm $clock_port] getNet]
    set insts {}
    set roles {}
    foreach {role master_name tie} $::spare_roles {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${group}_$role]
      dict set roles $role $inst
      lappend insts $inst
    }
    place_spare_cells $insts $x $y $reach $halo

    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [output_iterm [dict get $roles tie_low]] connect $low
    [output_iterm [dict get $roles tie_high]] connect $high
    foreach {role master_name tie} $::spare_roles {
      set inst [dict get $roles $role]
      if {$tie in {low high}} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [set $tie]
          }
        }
      } elseif {$tie eq "flop"} {
        # only D is tied: the clock, the scan enable and the chain make a spare flop ready for use
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex $insts 0] getBBox]
    set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
    foreach inst $insts {
      set box [$inst getBBox]
      set bx0 [expr {min($bx0, [$box xMin])}]
      set by0 [expr {min($by0, [$box yMin])}]
      set bx1 [expr {max($bx1, [$box xMax])}]
      set by1 [expr {max($by1, [$box yMax])}]
    }
    puts [format "spares: group %s at %.2f %.2f um in %.2f %.2f %.2f %.2f um, flops on %s" $group $x $y \
      [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] \
      [expr {double($by1) / $dbu}] $clock_port]
  }
  puts "spares: [llength $sites] groups of [expr {[llength $::spare_roles] / 3}] cells"
  hold_spares
}
