source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

# The placed database holds the partition's placement abstract, so the layout comes in as DEF
# against the routed block's own LEF.
read_def $results/placed.def
hold_spares
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set reports $results/reports
file mkdir $reports

read_checked_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
unset_dont_use $delay_cells
# a speed grade may let repair buy more area for the period
run_hook repair_options

# port buffers
# A port that placement had already buffered gets no port buffer, and the buffer removal of later
# repairs would then take out the one it has. Those buffers are held.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "port buffers: $held ports keep the buffer of placement"
buffer_ports -buffer_cell $port_buffer
if {[info exists held_port_buffers]} {
  set held_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $held_port_buffers {
      if {[string match $pattern [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
          set_dont_touch [get_cells [[$iterm getInst] getName]]
          incr held_ports
        }
      }
    }
  }
  puts "port buffers: $held_ports buffers of the ports $held_port_buffers held"
}
if {[info exists port_buffer_padding]} {
  set port_buffers [get_cells -quiet {input* output*}]
  set_placement_padding -instances $port_buffers -left $port_buffer_padding -right $port_buffer_padding
  puts "port buffers: [llength $port_buffers] buffers padded by $port_buffer_padding sites on each side"
}
detailed_placement

# The staging SRAMs would get a macro branch of their own, so their clock pins leave the net
# until the register tree stands. The partitions stay on it, and the tree feeds each of them
# early by the insertion delay that its view gives.
set sram_clock_pins {}
foreach iterm [macro_clock_pins $clock_port] {
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    lappend sram_clock_pins $iterm
  }
}
disconnect_pins $sram_clock_pins
set sram_gate_pins [macro_clock_gates $clock_port $macro_masters]
disconnect_pins $sram_gate_pins

# tree
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_tree
clock_tree_synthesis {*}$tree_options

hang_on_register_tree $sram_clock_pins $clock_port
if {[llength $sram_gate_pins]} {
  hang_gates_on_register_tree $sram_gate_pins $clock_port
}

# A staging SRAM's clock pin takes 25 fF, on which a leaf's buffer clocked it 40 ps after the
# latest register with a 79 ps edge. Its own buffer takes the root's cell instead.
set block [ord::get_db_block]
foreach iterm $sram_clock_pins {
  set buffer [$block findInst [[$iterm getInst] getName]_clock_buffer]
  $buffer swapMaster [[ord::get_db] findMaster $clock_root_buffer]
}

# Timed flat at SS, the tree reached the partitions' registers 45 ps before the top's own on
# average, so each partition's clock pin gets one more buffer.
set dbu [$block getDbUnitsPerMicron]
# A speed grade may ask for more than one.
set partition_delays [expr {[info exists partition_clock_delays] ? $partition_clock_delays : 1}]
foreach inst [macros_of $partition] {
  for {set delay 1} {$delay <= $partition_delays} {incr delay} {
    set name [$inst getName]_clock_delay[expr {$delay > 1 ? "_$delay" : ""}]
    lassign [iterm_xy [$inst findITerm $clock_port]] x y
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$inst getName]/$clock_port] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    if {[info exists hold_clock_delays_as_driven]} {
      # the buffer takes a numbered name, so it is held as the driver of the partition's clock pin
      set driver [[[net_driver [[$inst findITerm $clock_port] getNet]] getInst] getName]
      set_dont_touch [get_cells $driver]
      puts "clock: $driver held at the clock pin of [$inst getName]"
    } else {
      set_dont_touch [get_cells $name]
    }
  }
}
detailed_placement

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_stage_timing $reports/cts_built
report_block_clocks $partition $clock_port $reports/cts_built_blocks.rpt

# repair
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $reports/cts
report_block_clocks $partition $clock_port $reports/cts_blocks.rpt
report_cts -out_file $reports/cts_tree.rpt
save_stage 4_cts
