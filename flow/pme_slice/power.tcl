source flow/pme_slice/config.tcl
set timing_corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl
source flow/lib/ir_repair.tcl

read_db $results/5_route.odb
hold_spares
set reports $results/reports
file mkdir $reports

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# the routed layout on the designed grid, filled, for the drop before this stage
filler_placement $filler_cells
global_connect
save_stage ir_before
remove_fillers

# clock buffers at the counter SRAMs
global_route -start_incremental
set moved [spread_macro_clock_buffers $macro_masters $clock_buffer_clearance $clock_buffer_spacing {} \
  $clock_buffer_search]
puts "clock: [llength $moved] counter SRAM clock buffers moved, [reroute_cells $moved] nets torn up"
global_route -end_incremental
detailed_route -output_drc $reports/power_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement
save_stage 5_power

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_power.spef
read_spef $results/5_power.spef
report_stage_timing $reports/power
