source flow/pme/config.tcl
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_db $results/2_pdn.odb
hold_spares
set reports $results/reports
file mkdir $reports

# legality before placement
read_checked_constraints
check_macros {R0 MY MX R180}
set_routing_layers -signal $min_route_layer-$max_route_layer

# global placement
# Not timing-driven: that mode repairs slew on wire estimates taken before the cells have spread,
# and on this floorplan it left about 6,000 buffers that the repairs after the tree do not need.
# The density stays close to the target, so that the staging channels and the keep-out's sides
# are not packed.
if {[info exists pin_registers]} {
  source flow/lib/grade.tcl
  set held_registers [place_at_pins $pin_registers $pin_register_rows]
}
# A grade whose spine the staging columns set keeps the same margin over its own starting utilization.
set density [expr {$target_utilization + 0.06}]
if {[info exists starting_utilization]} {
  set density [expr {$starting_utilization / 100.0 + 0.06}]
}
global_placement -density $density
detailed_placement
if {[info exists pin_registers]} {
  release_pin_registers $held_registers
}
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
