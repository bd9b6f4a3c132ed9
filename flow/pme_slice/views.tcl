source flow/pme_slice/config.tcl
set timing_corners [list $::env(VIEW_CORNER)]
source flow/lib/setup.tcl
source flow/lib/views.tcl

read_db $results/6_final.odb

# The view leaves the driver of each input to the top, which would otherwise find it counted into
# every arc of the model.
set pme_views 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set views $results/views
file mkdir $views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_block_abstract $views/$design.lef
}
