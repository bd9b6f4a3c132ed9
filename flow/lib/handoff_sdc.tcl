# resolved constraints of one mode for the hand-off, with the port budgets' reference pins and the
# propagated clocks of the routed block
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
source flow/$level/config.tcl
set timing_corners {SS}
if {$level eq "pme"} {
  set views $::env(PNR_BLOCK_DIR)/views
  set block_lefs [list $views/$partition.lef]
  set block_libs {}
}
source flow/lib/setup.tcl
if {$level eq "pme"} {
  source flow/lib/blocks.tcl
  read_block_views $views $partition
}

read_db $results/6_final.odb
hold_spares
read_spef $results/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $results/views
write_sdc -no_timestamp $results/views/${design}_$mode.sdc
