set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source flow/$level/config.tcl
source flow/lib/spares.tcl
source flow/lib/clock.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::faults
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The specification's reach from a register to the nearest group, in um, by region. The staging
# bands have rows only in their channels, so their groups lie farther apart.
set register_reach {middle_band 30.0 west_channel 30.0 east_channel 30.0 north_staging 45.0 south_staging 45.0
  core 30.0}

# The chains are stitched after the first placement, and registers have places from then on.
set placed [expr {$stage ni {1_floorplan 2_pdn}}]
set stitched [expr {$stage ni {1_floorplan 2_pdn 3_place}}]

# tracing back through buffers
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows a net back through buffers and inverters. Returns the input port that it reaches, or the
# pin of the first other cell, and the number of inverters passed.
proc source_of {net} {
  set inverters 0
  for {set steps 0} {$steps < 256} {incr steps} {
    if {$net eq "NULL"} {
      return [list open "" $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list open "" $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list pin $driver $inverters]
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set net [input_net $inst]
  }
  return [list loop "" $inverters]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc describe {found} {
  lassign $found kind what
  switch $kind {
    port { return "port $what" }
    pin { return [pin_name $what] }
    default { return "no driver" }
  }
}

# chains, traced back from each of the level's own scan outputs
set chain_of [dict create]
set chain_complete [dict create]
if {$stitched} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      lassign [source_of [input_net [$driver getInst]]] kind driver
      if {$kind ne "pin"} {
        continue
      }
    }
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    dict set chain_complete $index 0
    for {set length 0} {$length < 100000} {incr length} {
      dict set chain_of [$inst getName] $index
      lassign [source_of [[$inst findITerm SI] getNet]] kind what
      if {$kind eq "port"} {
        dict set chain_complete $index [expr {$what eq "scan_in\[$index\]"}]
        break
      }
      if {$kind ne "pin" || [[$what getMTerm] getName] ne "QN" || ![string match SDF* [[[$what getInst] getMaster] getName]]} {
        break
      }
      set inst [$what getInst]
    }
  }
}
set chain_clock [dict create]
foreach {clock indexes} $chains {
  foreach index $indexes {
    dict set chain_clock $index $clock
  }
}

# groups of the level's settings
set groups {}
set group_clock [dict create]
if {[spare_groups_set]} {
  foreach point $spare_points {
    lassign $point group region x_share y_share clock_port
    lappend groups $group
    dict set group_clock $group $clock_port
  }
}
set roles [dict create]
foreach {role master tie} $spare_roles {
  dict set roles $role [list $master $tie]
}
set role_count [dict size $roles]
puts "spares: $level $stage, [llength $groups] groups of $role_count cells in the settings"

set expected [dict create]
foreach group $groups {
  foreach role [dict keys $roles] {
    dict set expected spare_${group}_$role 1
  }
}
# spares that a metal change wired, one "instance master" a line
set used [dict create]
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set channel [open $::env(CHECK_USED_SPARES)]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name master
    dict set used $name $master
    if {![dict exists $expected $name]} {
      fail "used spare $name belongs to no group of the level's settings"
    } elseif {[$block findInst $name] eq "NULL" || [[[$block findInst $name] getMaster] getName] ne $master} {
      fail "used spare $name is not a $master of the layout"
    }
  }
  close $channel
  puts "spares: [dict size $used] used by a metal change, from $::env(CHECK_USED_SPARES)"
}

set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_count
    if {![dict exists $expected $name]} {
      fail "$name belongs to no group of the level's settings"
    }
  }
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

set group_boxes [dict create]
set held_count 0
set hold_faults 0
set wiring_faults 0
set group_faults 0
foreach group $groups {
  set present [dict create]
  set missing {}
  foreach role [dict keys $roles] {
    set inst [$block findInst spare_${group}_$role]
    if {$inst eq "NULL"} {
      lappend missing $role
    } else {
      dict set present $role $inst
    }
  }
  if {[dict size $present] == 0} {
    fail "group $group is missing"
    incr group_faults
    continue
  }
  if {[llength $missing] > 0} {
    fail "group $group lacks [join $missing {, }]"
    incr group_faults
  }

  set x0 ""
  dict for {role inst} $present {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set group_boxes $group [list $x0 $y0 $x1 $y1]
  set cell_lines {}
  set group_held 0
  set group_chains {}

  set low spare_${group}_low
  set high spare_${group}_high
  foreach name [list $low $high] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "tie net $name is missing"
      incr wiring_faults
    } elseif {![$net isDoNotTouch]} {
      fail "tie net $name lost its hold"
      incr hold_faults
    }
  }

  dict for {role inst} $present {
    set name [$inst getName]
    lassign [dict get $roles $role] master tie
    set actual [[$inst getMaster] getName]
    set status [$inst getPlacementStatus]
    set held [$inst isDoNotTouch]
    lassign [$inst getLocation] x y
    set line [format "  %-12s %-20s %-6s %-4s at %.3f %.3f %s" $role $actual $status \
      [expr {$held ? "held" : "free"}] [um $x] [um $y] [$inst getOrient]]
    if {$actual ne $master} {
      fail "$name is $actual, not $master"
      incr group_faults
    }
    if {$held} {
      incr group_held
    }
    if {[spare_is_held $name]} {
      incr held_count
      if {!$held} {
        fail "$name lost its hold"
        incr hold_faults
      }
    } elseif {$held} {
      fail "$name is held, which would stop the clock tree builder at it"
      incr hold_faults
    }
    # a read as DEF turns FIRM into FIXED
    if {$status ni {FIRM FIXED}} {
      fail "$name is $status, not fixed in place"
      incr group_faults
    }

    if {$tie eq "tie"} {
      set out [net_name [output_iterm $inst]]
      set wanted [expr {$role eq "tie_low" ? $low : $high}]
      append line " drives $out"
      if {$out ne $wanted} {
        fail "$name drives $out, not $wanted"
        incr wiring_faults
      }
    } elseif {$tie in {low high} && [dict exists $used $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_name $iterm] in [list $low $high open]} {
          fail "used spare [pin_name $iterm] is still on [net_name $iterm]"
          incr wiring_faults
        }
      }
      set out [[output_iterm $inst] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] < 2} {
        fail "used spare $name drives nothing"
        incr wiring_faults
      } else {
        append line " used, drives [$out getName]"
      }
    } elseif {$tie in {low high}} {
      set wanted [set $tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_name $iterm] ne $wanted} {
          fail "[pin_name $iterm] is on [net_name $iterm], not $wanted"
          incr wiring_faults
        }
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "[pin_name $iterm] drives [$net getName], not left open"
            incr wiring_faults
          }
        }
      }
      append line " inputs on $wanted"
    } else {
      set clock_port [dict get $group_clock $group]
      set d [net_name [$inst findITerm D]]
      if {[dict exists $used $name]} {
        if {$d in [list $low $high open]} {
          fail "used spare $name/D is still on $d"
          incr wiring_faults
        } else {
          append line " used, D on $d"
        }
      } elseif {$d ne $low} {
        fail "$name/D is on $d, not $low"
        incr wiring_faults
      }

      lassign [source_of [[$inst findITerm CLK] getNet]] kind what inverters
      if {$kind eq "port" && $what eq $clock_port && $inverters % 2 == 0} {
        append line " CLK $clock_port"
      } elseif {$kind eq "pin" && [string match ICG* [[[$what getInst] getMaster] getName]]} {
        fail "$name/CLK is behind the clock gate [plain [[$what getInst] getName]]"
        incr wiring_faults
      } else {
        fail "$name/CLK comes from [describe [list $kind $what]] through $inverters inverters, not the $clock_port tree"
        incr wiring_faults
      }

      lassign [source_of [[$inst findITerm SE] getNet]] kind what inverters
      if {$kind eq "port" && $what eq "scan_en" && $inverters % 2 == 0} {
        append line " SE scan_en"
      } else {
        fail "$name/SE comes from [describe [list $kind $what]] through $inverters inverters, not scan_en"
        incr wiring_faults
      }

      if {$stitched} {
        if {![dict exists $chain_of $name]} {
          fail "$name is on no chain (SI [net_name [$inst findITerm SI]], QN [net_name [$inst findITerm QN]])"
          incr wiring_faults
        } else {
          set index [dict get $chain_of $name]
          append line " chain $index"
          lappend group_chains $index
          if {![dict get $chain_complete $index]} {
            fail "$name is on chain $index, which does not reach scan_in\[$index\]"
            incr wiring_faults
          } elseif {![dict exists $chain_clock $index] || [dict get $chain_clock $index] ne $clock_port} {
            fail "$name takes $clock_port but is on chain $index"
            incr wiring_faults
          }
        }
      }
    }
    lappend cell_lines $line
  }
  set chain_note [expr {$stitched ? ", chains [join [lsort -unique $group_chains] { }]" : ""}]
  puts [format "group %s: %d of %d cells, %d held, in %.2f %.2f %.2f %.2f um, flops on %s%s" $group \
    [dict size $present] $role_count $group_held [um $x0] [um $y0] [um $x1] [um $y1] \
    [dict get $group_clock $group] $chain_note]
  puts [join $cell_lines "\n"]
}
if {!$stitched && [llength $groups] > 0} {
  puts "chain: the chains are stitched after the first placement, so $stage is not checked for them"
}

# registers and the nearest group
# The top's staging bands start at the staging SRAMs nearest the middle, and the channels between
# the partitions lie west and east of the spine.
if {$level eq "pme"} {
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set north_edge [$core yMax]
  set south_edge [$core yMin]
  set spine_x0 [$core xMin]
  set spine_x1 [$core xMax]
  set srams 0
  set slices 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      fakeram7_64x256 {
        incr srams
        if {[$box yMin] > $middle_y} {
          set north_edge [expr {min($north_edge, [$box yMin])}]
        } else {
          set south_edge [expr {max($south_edge, [$box yMax])}]
        }
      }
      pme_slice {
        incr slices
        if {[$box xMax] < $middle_x} {
          set spine_x0 [expr {max($spine_x0, [$box xMax])}]
        } else {
          set spine_x1 [expr {min($spine_x1, [$box xMin])}]
        }
      }
    }
  }
  if {$srams != 8 || $slices != 4} {
    fail "the top holds $srams staging SRAMs and $slices partitions, not 8 and 4, so its regions are unknown"
  }
  puts [format "regions: south staging below %.2f um, north staging above %.2f um, spine from %.2f to %.2f um" \
    [um $south_edge] [um $north_edge] [um $spine_x0] [um $spine_x1]]
}

proc region_of {x y} {
  if {$::level ne "pme"} {
    return core
  }
  if {$y > $::north_edge} {
    return north_staging
  }
  if {$y < $::south_edge} {
    return south_staging
  }
  if {$x < $::spine_x0} {
    return west_channel
  }
  if {$x > $::spine_x1} {
    return east_channel
  }
  return middle_band
}

proc distance_to {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

if {$placed && [dict size $group_boxes] > 0} {
  set unplaced 0
  set reach_faults 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {group group_box} $group_boxes {
      set distance [distance_to $x $y $group_box]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    set distance [um $best]
    set region [region_of $x $y]
    set limit [dict get $register_reach $region]
    set unit [expr {[string first . $name] > 0 ? [plain [lindex [split $name .] 0]] : "top level"}]

    incr region_count($region)
    set region_sum($region) [expr {[info exists region_sum($region)] ? $region_sum($region) + $distance : $distance}]
    if {![info exists region_worst($region)] || $distance > [lindex $region_worst($region) 0]} {
      set region_worst($region) [list $distance [plain $name] $nearest]
    }
    incr unit_count($unit)
    dict incr unit_groups($unit) $nearest
    if {![info exists unit_worst($unit)] || $distance > [lindex $unit_worst($unit) 0]} {
      set unit_worst($unit) [list $distance [plain $name] $nearest $region]
    }
    if {$distance > $limit} {
      fail [format "register %s in %s lies %.1f um from its nearest group %s, beyond %.0f um" \
        [plain $name] $region $distance $nearest $limit]
      incr reach_faults
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced registers are not placed at $stage"
    incr reach_faults
  }

  dict for {group group_box} $group_boxes {
    lassign $group_box x0 y0 x1 y1
    lappend region_groups([region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]) $group
  }
  puts "distance: from a register's centre to the nearest group's box, in a straight line"
  foreach region [lsort [array names region_count]] {
    lassign $region_worst($region) worst worst_name worst_group
    set count [expr {[info exists region_groups($region)] ? [llength $region_groups($region)] : 0}]
    puts [format "region %-13s %2d groups, %5d registers, mean %5.1f um, farthest %5.1f um (%s to %s), limit %.0f um" \
      $region $count $region_count($region) [expr {$region_sum($region) / $region_count($region)}] $worst \
      $worst_name $worst_group [dict get $register_reach $region]]
  }
  foreach region [lsort [array names region_groups]] {
    if {![info exists region_count($region)]} {
      puts [format "region %-13s %2d groups, no registers" $region [llength $region_groups($region)]]
    }
  }
  foreach unit [lsort -dictionary [array names unit_count]] {
    lassign $unit_worst($unit) worst worst_name worst_group worst_region
    set served {}
    foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $unit_groups($unit)] {
      lappend served "$group $count"
    }
    puts [format "unit %-22s %5d registers, worst %5.1f um (%s in %s to %s), nearest groups: %s" $unit \
      $unit_count($unit) $worst $worst_name $worst_region $worst_group [join $served {, }]]
  }
  if {$reach_faults == 0} {
    puts "PASS: every register lies within its region's reach of a group"
  }
} elseif {[dict size $group_boxes] > 0} {
  puts "distance: registers are placed from 3_place on, so $stage is not checked for them"
}

# summary
if {[llength $groups] == 0} {
  if {$spare_count == 0} {
    puts "PASS: the level's settings have no spare groups and the layout holds no spare cells"
  }
} else {
  if {$group_faults == 0} {
    puts "PASS: [llength $groups] groups of $role_count cells with their masters, fixed in place"
  }
  if {$hold_faults == 0} {
    puts "PASS: $held_count held cells and [expr {2 * [llength $groups]}] tie nets keep their hold"
  }
  if {$wiring_faults == 0} {
    puts "PASS: unused inputs on the ties, outputs open, [dict size $used] used spares wired, flops on their clock, scan_en[expr {$stitched ? " and a chain" : ""}]"
  }
}
if {$faults > 0} {
  puts "check_spares $level $stage: $faults faults"
  exit 1
}
puts "check_spares $level $stage: clean"
