source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl
source flow/lib/blocks.tcl
source flow/lib/ir_repair.tcl
read_block_views $views $partition

# the released top after its IR repair stage, before fill
read_db $::env(ECO_START)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# The registers keep their RTL names, and the scan flops drive QN alone, so each register below
# gives the complement of its RTL value.
proc register_output {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$_*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  set net [[[lindex $found 0] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc centre_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# The nearest row span that no placed cell, macro or blockage covers. Every start cell keeps its
# place, so a new gate only takes free sites.
proc free_site_near {master x y search} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $search - $width || [$box xMin] > $x + $search + $width ||
        [$box yMax] < $y - $search - $height || [$box yMin] > $y + $search + $height} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs($ry + $height / 2 - $y) > $search} {
      continue
    }
    set step [$row getSpacing]
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    set first [expr {max($rx0, $x - $search - $width / 2)}]
    set first [expr {$rx0 + (($first - $rx0 + $step - 1) / $step) * $step}]
    for {set sx $first} {$sx + $width <= min($rx1, $x + $search + $width / 2)} {incr sx $step} {
      set gap [expr {hypot($sx + $width / 2.0 - $x, $ry + $height / 2.0 - $y)}]
      if {$best ne "" && $gap >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach other $obstacles {
        if {[lindex $other 0] < $sx + $width && $sx < [lindex $other 2] &&
            [lindex $other 1] < $ry + $height && $ry < [lindex $other 3]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $gap $sx $ry [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site for [$master getName] within [expr {$search / [$block getDbUnitsPerMicron]}] um"
  }
  return $best
}

# new gates go to the free site nearest the pins they join
set search [expr {round(15.0 * $dbu)}]
set added {}

proc add_gate {name master_name pins} {
  global block dbu search added
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set near {}
  foreach {pin net} $pins {
    foreach iterm [$net getITerms] {
      lappend near $iterm
    }
  }
  lassign [centre_of $near] x y
  lassign [free_site_near $master $x $y $search] gap sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  puts [format "eco: %s (%s) at %.3f %.3f um, %.2f um from its pins' centre" $name $master_name \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {$gap / $dbu}]]
  return $inst
}

# the sinks of a net move to a new net, which the new gate drives
proc split_sinks {net sinks name} {
  set split [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $split
  }
  return $split
}

global_route -start_incremental

# bist hold: a run has started since the last core reset
set busy_n [register_output u_mbist_control.busy]
set done_n [register_output u_mbist_control.done]
set hold [odb::dbNet_create $block eco_bist_hold]
set hold_n [odb::dbNet_create $block eco_bist_hold_n]
add_gate eco_bist_hold_nand NAND2x1_ASAP7_75t_R [list A $busy_n B $done_n Y $hold]
add_gate eco_bist_hold_and AND2x4_ASAP7_75t_R [list A $busy_n B $done_n Y $hold_n]

# line done at each partition's pin
foreach index {0 1 2 3} {
  set pin [[$block findInst u_slice$index] findITerm line_done]
  set line_done [$pin getNet]
  set gated [split_sinks $line_done [list $pin] eco_line_done_$index]
  add_gate eco_line_done_and_$index AND2x2_ASAP7_75t_R [list A $line_done B $hold_n Y $gated]
}

# frame pop
# pool_pop reaches the read pointer, the last grant, the count and the grants through this one
# complement net of the released netlist. Its driver and loads are checked before it is cut.
set pop_n [$block findNet _09034_]
set pop_sinks {}
foreach iterm [$pop_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pop_sinks $iterm
  } else {
    set pop_driver [[$iterm getInst] getMaster]
  }
}
if {[$pop_driver getName] ne "AO32x1_ASAP7_75t_R" || [llength $pop_sinks] != 3} {
  error "eco: the frame pop net is not the released one"
}
set held_pop_n [split_sinks $pop_n $pop_sinks eco_pool_pop_n]
add_gate eco_pool_pop_or OR2x2_ASAP7_75t_R [list A $pop_n B $hold Y $held_pop_n]

# every signal net of a new gate is routed again
global_connect
puts "eco: [llength $added] gates added, [reroute_cells $added] nets routed again"
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
save_stage 5_eco

# timing on extracted wires
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extract
extract_parasitics {*}$extract_options
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_stage_timing $reports/eco
report_block_clocks $partition $clock_port $reports/eco_blocks.rpt

# slack through each new gate
set channel [open $reports/eco_gates.rpt w]
foreach inst $added {
  set pin [get_pins [$inst getName]/Y]
  foreach corner $timing_corners {
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0] slack]
    puts $channel [format "%s %s %s setup %.1f ps hold %.1f ps" [$inst getName] [[$inst getMaster] getName] \
      $corner $setup $hold]
  }
}
close $channel
