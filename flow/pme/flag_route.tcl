source flow/pme/config.tcl
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
set timing_corners {}
source flow/lib/setup.tcl

# A scratch session from the DEF, in which every released wire is a special wire that the router
# cannot move. The detailed router then lays only the changed nets, along the guides of the
# incremental global route, and their wires are spliced into the DEF afterwards. A detailed route on
# the database itself also rerouted a neighbour of the changed nets.
read_def $results/6_eco_netlist.def
set block [ord::get_db_block]
set changed {}
set channel [open $results/changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flag route: no net $name"
  }
  lappend changed $net
}
close $channel

proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
        incr count
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set boxes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr boxes [hold_wire $net]
  incr held
}
puts "flag route: $held nets held as $boxes special shapes"
if {[llength $unrouted] > 0} {
  error "flag route: [llength $unrouted] released nets have no wires: [lrange $unrouted 0 9]"
}

# guides of the changed nets alone, from the incremental global route of flag_eco.tcl
set names [lmap net $changed {$net getName}]
set source [open $results/flag.guide]
set sink [open $results/flag_changed.guide w]
set found {}
set copying 0
while {[gets $source line] >= 0} {
  if {!$copying && $line in $names} {
    set copying 1
    lappend found $line
  }
  if {$copying} {
    puts $sink $line
    if {$line eq ")"} {
      set copying 0
    }
  }
}
close $source
close $sink
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $found} {
    error "flag route: the incremental global route left [$net getName] without guides"
  }
}
puts "flag route: guides of [llength $found] changed nets"

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
read_guides $results/flag_changed.guide
detailed_route -output_drc $results/reports/flag_route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
write_def $results/flag_routed.def
