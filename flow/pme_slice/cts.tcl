source flow/pme_slice/config.tcl
set timing_corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl

read_db $results/cts_start.odb
hold_spares
set reports $results/reports
file mkdir $reports

read_checked_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
unset_dont_use $delay_cells

# port buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

# The tree builder would give the counter SRAMs a macro branch of their own, clocked well apart
# from the registers, so their clock pins leave the net until the register tree stands.
set sram_clock_pins [macro_clock_pins $clock_port]
disconnect_pins $sram_clock_pins
# with clock gates of their own (release 1.5), the gates leave the net instead
set sram_gate_pins [macro_clock_gates $clock_port $macro_masters]
disconnect_pins $sram_gate_pins

# tree
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_tree
clock_tree_synthesis {*}$tree_options

hang_on_register_tree $sram_clock_pins $clock_port
if {[llength $sram_gate_pins]} {
  # a grade may feed the counter SRAMs' clock gates further up the tree
  set gate_levels [expr {[info exists sram_gate_levels_up] ? $sram_gate_levels_up : 0}]
  hang_gates_on_register_tree $sram_gate_pins $clock_port $gate_levels
}
detailed_placement

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_stage_timing $reports/cts_built

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $reports/cts
report_cts -out_file $reports/cts_tree.rpt
save_stage 4_cts
