set design pme
set macro_masters {fakeram7_64x256}
set partition pme_slice
set block_lefs [list $::env(PNR_BLOCK_DIR)/pme_slice.lef]
set block_libs [list $::env(PNR_BLOCK_DIR)/pme_slice.lib]

# floorplan
set target_utilization 0.52
set die_margin 1.08
set partition_channel 10.0
set middle_band_height 110.0
set keepout_size 20.0
set macro_halo 2.0
set staging_channel 18.0

# routing
set min_route_layer M2
set max_route_layer M7

# scan
set chains {clk_core {16 17 18 19} pclk {20}}

# bumps
set bump_pitch 50.0
set bump_size 16.0
