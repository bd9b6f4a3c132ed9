source flow/pme/config.tcl
set timing_corners [list $::env(VIEW_CORNER)]
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/views.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

read_db $results/6_final.odb

# The view leaves the driver of each input to the chip, which would otherwise find it counted into
# every arc of the model.
set pme_views 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set top_views $results/views
file mkdir $top_views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner $top_views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $top_views/$design.lef
}
