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

read_db $results/5_power.odb
hold_spares
set reports $results/reports

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]

# fill
filler_placement $filler_cells
global_connect
check_placement
check_supplies {VDD VSS}

# checks of the routed layout
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
save_stage 6_final
write_verilog $results/6_final.v

# parasitics and timing
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extract
extract_parasitics {*}$extract_options
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage_timing $reports/final
report_block_clocks $partition $clock_port $reports/final_blocks.rpt
report_design_area
