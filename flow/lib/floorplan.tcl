proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard cells counted as the scan netlist will hold them
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      set area [expr {$area + [master_area $master]}]
      continue
    }
    lassign $twin twin_name has_q
    set area [expr {$area + [master_area [$db findMaster $twin_name]]}]
    if {$has_q} {
      set area [expr {$area + [master_area [$db findMaster [inverter_for $twin_name]]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc insert_taps {halo} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
}

proc core_box {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[ord::get_db_block] getCoreArea]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# macros that share an address net form one bank or slot
proc group_by_net {macros pin} {
  set groups {}
  foreach macro $macros {
    set net [[$macro findITerm $pin] getNet]
    dict lappend groups [$net getName] $macro
  }
  return [dict values $groups]
}

proc place_fixed {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc halo_blockage {inst halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set h [expr {round($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
    [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# rows that cross the box are split into the pieces on either side of it
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    set left [expr {max(0, ($x0 - $origin_x) / $step)}]
    set right_start [expr {($x1 - $origin_x + $step - 1) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_start * $step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right_start}] $step
    }
    incr cut
  }
  return $cut
}
