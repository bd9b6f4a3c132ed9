source flow/pme_slice/config.tcl
set timing_corners [list $::env(VIEW_CORNER)]
source flow/lib/setup.tcl
source flow/lib/views.tcl

write_level_views write_block_abstract
