source flow/pme_slice/config.tcl
set timing_corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage_timing $reports/final
report_design_area
