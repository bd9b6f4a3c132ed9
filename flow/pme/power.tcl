source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl
source flow/lib/blocks.tcl
source flow/lib/ir_repair.tcl
read_block_views $views $partition

read_db $results/5_route.odb
hold_spares
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# clock buffers at the staging SRAMs
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
global_route -start_incremental
# A speed grade may also put each of them on a strap of the grid.
set strap_rule {}
if {[info exists clock_buffer_strap]} {
  set strap_rule $clock_buffer_strap
}
set moved [spread_macro_clock_buffers $macro_masters $clock_buffer_clearance $clock_buffer_spacing \
  [list $keepout_box] $clock_buffer_search {*}$strap_rule]
puts "clock: [llength $moved] staging SRAM clock buffers moved, [reroute_cells $moved] nets torn up"
global_route -end_incremental
detailed_route -output_drc $reports/power_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1

# straps and vias in the hot-spot windows
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach name {keepout_x0 keepout_y0 keepout_x1 keepout_y1} {
  set $name [expr {double([set $name]) / $dbu}]
}
set reach [expr {$bump_pitch + $bump_size / 2}]

# The keep-out lost its bump, so its VDD comes from the four diagonal bumps 70 um away. The
# window spans the keep-out's neighbourhood out to those bumps.
reinforce [list [expr {$keepout_x0 - $reach + $keepout_size / 2}] [expr {$keepout_y0 - $reach + $keepout_size / 2}] \
  [expr {$keepout_x1 + $reach - $keepout_size / 2}] [expr {$keepout_y1 + $reach - $keepout_size / 2}]]

# The staging channels above and below the keep-out carry the 256-bit copy path, the densest
# logic of the die. A column two bumps wide takes the same straps over the whole height.
set spine_x [expr {($keepout_x0 + $keepout_x1) / 2}]
reinforce [list [expr {$spine_x - $bump_size}] 0.0 [expr {$spine_x + $bump_size}] \
  [expr {double([[$block getDieArea] yMax]) / $dbu}]]

# The south channel ends at the local-write bus's output buffers, far below the column's nearest
# VDD bump. The south band takes the straps out to the VDD bumps at its corners.
reinforce [list [expr {$keepout_x0 - $reach + $keepout_size / 2}] 0.0 \
  [expr {$keepout_x1 + $reach - $keepout_size / 2}] [expr {$keepout_y1 - $keepout_size / 2 - 2 * $bump_pitch + $bump_size / 2}]]

if {[info exists reinforce_north_band]} {
  reinforce [list [expr {$keepout_x0 - $reach + $keepout_size / 2}] \
    [expr {$keepout_y0 + $keepout_size / 2 + $bump_pitch - $bump_size / 2}] \
    [expr {$keepout_x1 + $reach - $keepout_size / 2}] [expr {double([[$block getDieArea] yMax]) / $dbu}]]
}

# Each partition draws over 26 mW through its pins, more than any other spot of the die.
foreach inst [macros_of $partition] {
  set box [$inst getBBox]
  reinforce [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement
save_stage 5_power

# timing on extracted wires
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extract
extract_parasitics {*}$extract_options
write_spef $results/5_power.spef
read_spef $results/5_power.spef
report_stage_timing $reports/power
report_block_clocks $partition $clock_port $reports/power_blocks.rpt
