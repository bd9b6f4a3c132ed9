source flow/pme/config.tcl
set timing_corners [list $::env(VIEW_CORNER)]
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/views.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

write_level_views {write_abstract_lef -bloat_occupied_layers}
