source flow/pme_slice/config.tcl
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_db $results/2_pdn.odb
hold_spares
set reports $results/reports
file mkdir $reports

# legality before placement
read_checked_constraints
check_macros {R0 MY}
set_routing_layers -signal $min_route_layer-$max_route_layer

# global placement
global_placement -timing_driven -density [expr {$target_utilization + 0.12}]
detailed_placement
check_supplies {VDD VSS}
save_stage 3_place

# scan chains
# Chains are cut by location from the first placement, and scan_en gets its own buffer tree so
# that it is not left to timing repair.
foreach {domain ports} $chains {
  stitch_scan_chains $domain $ports 6.0
}
buffer_tree scan_en 24 BUFx4_ASAP7_75t_R
report_tree scan_en
detailed_placement
check_constrained $reports/check_setup.rpt
check_placement
save_stage placed
write_verilog $results/placed.v

# timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 1 > $reports/place_endpoints.rpt
report_design_area

# views for the top
# The top places the block in all four orientations, which the abstract must allow.
write_abstract_lef -bloat_occupied_layers $results/$design.lef
set channel [open $results/$design.lef]
set abstract [read $channel]
close $channel
regsub {(\n  CLASS BLOCK ;)} $abstract "\\1\n  SYMMETRY X Y ;" abstract
set channel [open $results/$design.lef w]
puts -nonewline $channel $abstract
close $channel
write_timing_model -library_name ${design}_ss $results/$design.lib
