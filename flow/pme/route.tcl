source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

read_db $results/4_cts.odb
hold_spares
set reports $results/reports

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
unset_dont_use $delay_cells
# a speed grade may let repair buy more area for the period
run_hook repair_options

# global route
# Signal and clock wires stay on M2 to M7, and M8 and M9 carry the grid alone.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
# The router writes a congestion report only where some gcell is over capacity.
file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/global_route_built

# repair on global routes
run_hook route_repair
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# hold buffers land on long wires after the first pass
repair_design -slew_margin $slew_margin
detailed_placement
check_placement
global_route -end_incremental
# The incremental update leaves a few gcells over capacity after its short rounds, so the repaired
# netlist is routed afresh, with the full rounds, before detailed routing. A route writes its
# congestion report from the block's markers of the category "Global route", and one that leaves no
# overflow keeps those of the route before it (seen at 1.000 ns: the incremental update's two
# markers stood in the report of a clean route), so they are cleared first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_report_file $reports/congestion_repaired.rpt
# detailed routing starts only from a global route with no overflow
if {[file exists $reports/congestion_repaired.rpt]} {
  error "the repaired global route overflows, see $reports/congestion_repaired.rpt"
}
set channel [open $reports/congestion_repaired.rpt w]
puts $channel "no gcell over the adjusted capacity"
close $channel
estimate_parasitics -global_routing
report_stage_timing $reports/global_route
report_block_clocks $partition $clock_port $reports/global_route_blocks.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 5_route

# timing on extracted wires
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extract
extract_parasitics {*}$extract_options
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage_timing $reports/route
