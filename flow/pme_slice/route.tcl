source flow/pme_slice/config.tcl
set timing_corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

read_db $results/4_cts.odb
hold_spares
set reports $results/reports

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
unset_dont_use $delay_cells

# global route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/global_route_built

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing $reports/global_route

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 5_route

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage_timing $reports/route
