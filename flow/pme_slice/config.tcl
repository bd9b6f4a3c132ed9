set design pme_slice
set macro_masters {fakeram_256x64}
set block_lefs {}
set block_libs {}

# floorplan
set target_utilization 0.53
set height_over_width 2.0
set die_margin 0.54
set macro_halo 2.0
set bank_pipeline_width 20.0
set bank_spacing 10.8

# routing
set min_route_layer M2
set max_route_layer M6
set supply_pin_layer M6

# scan
set chains {clk_core {0 1 2 3}}
