set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl
source flow/lib/spares.tcl

# A DEF carries no dont-touch, so the layout is read from the database that the stage saved beside
# its DEF where there is one, which keeps the spares' hold.
set def $::env(CHECK_DEF)
set database [file rootname $def].odb
if {[file exists $database]} {
  read_db $database
  set hold_known 1
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [list $counter_sram fakeram7_64x256] {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $def
  set hold_known 0
}
puts "layout: [expr {$hold_known ? $database : $def}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
# A DEF holds no core area, which is then read from the rows. Where the counter SRAMs fill the
# partition's height (release 1.6) no row reaches the west edge, so the core is taken as the
# floorplan makes it, the die less the level's margin; on earlier layouts the two are equal.
if {!$hold_known} {
  set margin [expr {round($die_margin * $dbu)}]
  set core [odb::Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
}
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pme_slice"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}

# the keep-out is the level's only hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}

# targets
set targets [dict create \
  pme_slice {utilization 53.0 max_layer M6 chains 4} \
  pme {utilization 52.0 max_layer M7 chains 5}]
set target [dict get $targets $level]
# a grade whose spine the staging columns set states the top's derived figure in its settings
if {[info exists starting_utilization]} {
  dict set target utilization $starting_utilization
}

# spare groups
# The combinational spares and the ties are held, the flops are not, because a held sink would stop
# the clock tree builder.
set spare_groups [expr {[spare_groups_set] ? [llength $spare_points] : 0}]
set spare_expected [expr {$spare_groups * [llength $spare_roles] / 3}]
set spare_cells 0
set spare_flops 0
set spare_held 0
set spare_to_hold 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  set spare_area [expr {$spare_area + [area_of [$inst getBBox]]}]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr spare_flops
  }
  if {[spare_is_held $name]} {
    incr spare_to_hold
    if {$hold_known && [$inst isDoNotTouch]} {
      incr spare_held
    } elseif {$hold_known} {
      fail "spare $name lost its hold"
    }
  } elseif {$hold_known && [$inst isDoNotTouch]} {
    fail "spare flop $name is held"
  }
}

# Spares that a metal change wired, one "instance master" a line, must have no input left on a tie
# net, and every other combinational spare and flop must keep its inputs on them.
set used [dict create]
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set channel [open $::env(CHECK_USED_SPARES)]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set used [lindex $line 0] [lindex $line 1]
  }
  close $channel
}
set spare_used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match TIE* $master]} {
    continue
  }
  set tied {}
  set untied {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ([string match SDF* $master] && [[$iterm getMTerm] getName] ne "D")} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [regexp {^spare_.*_(low|high)$} [$net getName]]} {
      lappend tied $pin
    } else {
      lappend untied $pin
    }
  }
  if {[dict exists $used $name]} {
    incr spare_used
    if {[dict get $used $name] ne $master} {
      fail "used spare $name is $master, not [dict get $used $name]"
    }
    if {[llength $tied] > 0} {
      fail "used spare $name still has [join $tied {, }] on a tie net"
    }
  } elseif {[llength $untied] > 0} {
    fail "unused spare $name has [join $untied {, }] off its tie net"
  }
}
if {$spare_used != [dict size $used]} {
  fail "[expr {[dict size $used] - $spare_used}] used spares of the list are not in the layout"
}
if {[dict size $used] > 0} {
  puts "spares: $spare_used used by a metal change, from $::env(CHECK_USED_SPARES)"
}

set tie_nets 0
set tie_held 0
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
    incr tie_nets
    if {$hold_known && [$net isDoNotTouch]} {
      incr tie_held
    } elseif {$hold_known} {
      fail "spare tie net [$net getName] lost its hold"
    }
  }
}
if {$spare_cells == 0 && $spare_expected == 0} {
  puts "spares: none in the level's settings or its layout"
} elseif {$hold_known} {
  puts [format "spares: %d groups, %d cells of %d, %d of %d held, %d flops not held, %d of %d tie nets held" \
    $spare_groups $spare_cells $spare_expected $spare_held $spare_to_hold $spare_flops $tie_held $tie_nets]
} else {
  puts [format "spares: %d groups, %d cells of %d, %d flops" $spare_groups $spare_cells $spare_expected $spare_flops]
  fail "the spares' hold is not kept in a DEF, and $database is missing"
}
if {$spare_cells != $spare_expected} {
  fail "the layout holds $spare_cells spare cells, the settings ask for $spare_expected"
}

# utilization, on the tapped scan netlist before timing repair
# Spares do not enter it, so that it stays that of the synthesized netlist.
if {$stage eq "floorplan"} {
  set cells 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      set cells [expr {$cells + [area_of [$inst getBBox]]}]
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
  }
  set available [area_of $core]
  foreach inst $partitions {
    set available [expr {$available - [area_of [$inst getBBox]]}]
  }
  if {$keepout ne ""} {
    set available [expr {$available - [area_of $keepout]}]
  }
  set utilization [expr {100 * ($cells + $macro_area) / $available}]
  puts [format "utilization: %.2f%% (cells %.1f, macros %.1f, over %.1f um2)" $utilization $cells $macro_area $available]
  if {$spare_cells > 0} {
    puts [format "utilization: spares %.1f um2 apart, %.2f%% more" $spare_area [expr {100 * $spare_area / $available}]]
  }
  if {abs($utilization - [dict get $target utilization]) > 0.5} {
    fail [format "utilization %.2f%% is off the target of %.1f%%" $utilization [dict get $target utilization]]
  }
}

# routing layers
if {$max_route_layer ne [dict get $target max_layer]} {
  fail "the flow routes up to $max_route_layer, the target is [dict get $target max_layer]"
}
set max_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "pme_slice" && [$layer getName] ne "M6"} {
          fail "supply pin [$bterm getName] is on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $max_level} {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set sides [dict create \
  pme_slice {* east} \
  pme {access* west verdict* west link_req_* north link_rsp_* south_never local_wr_* south remap_* south
       apb_p* east scan_* east test_mode east mbist_* east clk_core east pclk east rst_core_n east presetn east}]
set sides [dict get $sides $level]
if {$level eq "pme"} {
  dict set sides link_rsp_* north
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no edge in the floorplan"
  } elseif {[side_of $bterm] ne $expected} {
    fail "port $name is on the [side_of $bterm] edge, not the $expected"
  }
}

# ports of the partition sit at the south end of its edge
if {$level eq "pme_slice"} {
  set third [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 3}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[$bterm getBBox] yMax] > $third} {
      fail "port [$bterm getName] is not in the south third of the east edge"
    }
  }
}

# macros: inside the core, apart, and pins facing their logic
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other [concat $macros $partitions] {
    if {[string compare [$inst getName] [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

if {$level eq "pme_slice"} {
  # the outer SRAM of a bank turns its pins east, its partner faces it from the east
  foreach inst $macros {
    set box [$inst getBBox]
    set outer [expr {[$box xMin] == [$core xMin]}]
    set expected [expr {$outer ? "east" : "west"}]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "[$inst getName] is placed [$inst getOrient]"
    } elseif {[pin_side $inst] ne $expected} {
      fail "[$inst getName] turns its pins [pin_side $inst], away from its bank's pipeline"
    }
  }
} else {
  set spine_west [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $spine_west}]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]
    set expected [lindex {R180 MY MX R0} [expr {2 * $west + $north}]]
    if {[$inst getOrient] ne $expected} {
      fail "partition [$inst getName] is placed [$inst getOrient], not $expected"
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $spine_west}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "staging SRAM [$inst getName] is placed [$inst getOrient], its pins do not face the centre channel"
    }
  }

  # channels between the partitions of a column
  foreach a $partitions {
    foreach b $partitions {
      set ba [$a getBBox]
      set bb [$b getBBox]
      if {[$ba xMin] == [$bb xMin] && [$ba yMax] <= [$bb yMin]} {
        set gap [um [expr {[$bb yMin] - [$ba yMax]}]]
        puts [format "channel: %.3f um between %s and %s" $gap [$a getName] [$b getName]]
        if {$gap > 10.0 || $gap <= 0} {
          fail [format "channel of %.3f um between partitions" $gap]
        }
      }
    }
  }

  # keep-out: no cells, no wires below M8
  if {$keepout eq ""} {
    fail "the keep-out is missing"
  } else {
    set size [list [um [expr {[$keepout xMax] - [$keepout xMin]}]] [um [expr {[$keepout yMax] - [$keepout yMin]}]]]
    puts [format "keep-out: %.2f x %.2f um at %.2f %.2f" {*}$size [um [$keepout xMin]] [um [$keepout yMin]]]
    if {[lindex $size 0] < 20.0 || [lindex $size 1] < 20.0} {
      fail "the keep-out is smaller than 20 x 20 um"
    }
    if {[$keepout yMin] < ([$die yMin] + [$die yMax]) / 2} {
      fail "the keep-out is not north of the centre"
    }
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} {
        fail "[$inst getName] lies in the keep-out"
      }
    }
    set m8 [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$shape getTechLayer]
          }
          if {[$layer getRoutingLevel] < $m8 && [overlaps $shape $keepout]} {
            fail "[$net getName] has a [$layer getName] shape in the keep-out"
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[overlaps $shape $keepout]} {
            fail "[$net getName] is routed through the keep-out"
            break
          }
        }
      }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      if {[overlaps [$obstruction getBBox] $keepout]} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $m8 && [$layer getName] ni $blocked} {
        fail "the keep-out has no routing blockage on [$layer getName]"
      }
    }
  }
}

# scan chains, traced back from each scan output
# buffers that repair put on a chain or a port are passed through
proc driver_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {$stage eq "placed"} {
  set traced 0
  set spares_traced 0
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr chain_count
    set driver [driver_of [$bterm getNet]]
    if {$driver eq ""} {
      fail "scan_out\[$index\] has no driver"
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "pme_slice"} {
      set pin [[$driver getMTerm] getName]
      regexp {\[([0-9]+)\]} $pin -> inner
      set slice [regexp -inline {[0-9]+} [$inst getName]]
      if {$index != 4 * $slice + $inner} {
        fail "scan_out\[$index\] comes from [$inst getName]/$pin"
      }
      set start [port_of [[$inst findITerm scan_in\[$inner\]] getNet]]
      if {$start ne "scan_in\[$index\]"} {
        fail "chain $index enters [$inst getName] from $start"
      }
      puts "chain: scan_out\[$index\] runs through [$inst getName] chain $inner"
      continue
    }
    if {[string match *stage1* [$inst getName]]} {
      fail "chain $index ends on the synchronizer stage [$inst getName]"
    }
    set length 0
    set spares 0
    while {[string match SDF* [[$inst getMaster] getName]]} {
      incr length
      if {[string match spare_* [$inst getName]]} {
        incr spares
      }
      set source [[$inst findITerm SI] getNet]
      if {$source eq "NULL"} {
        fail "[$inst getName] has no scan input"
        break
      }
      set start [port_of $source]
      if {$start ne ""} {
        if {$start ne "scan_in\[$index\]"} {
          fail "chain $index starts at $start"
        }
        break
      }
      set driver [driver_of $source]
      if {$driver eq ""} {
        fail "the scan input of [$inst getName] has no driver"
        break
      }
      set inst [$driver getInst]
    }
    puts "chain: scan_out\[$index\] holds $length flops, $spares of them spares"
    incr traced $length
    incr spares_traced $spares
  }
  set flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      fail "[$inst getName] is not a scan flop"
    }
    if {[string match SDF* $name]} {
      incr flops
    }
  }
  puts "chain: $traced of $flops scan flops on the level's own chains, $spares_traced of $spare_flops spare flops among them"
  if {$traced != $flops} {
    fail "[expr {$flops - $traced}] scan flops are on no chain"
  }
  if {$spares_traced != $spare_flops} {
    fail "[expr {$spare_flops - $spares_traced}] spare flops are on no chain"
  }
  set expected_chains [expr {$level eq "pme" ? 21 : 4}]
  if {$chain_count != $expected_chains} {
    fail "$chain_count chains, not $expected_chains"
  }
}

if {$faults > 0} {
  puts "check_floorplan $level $stage: $faults faults"
  exit 1
}
puts "check_floorplan $level $stage: clean"
