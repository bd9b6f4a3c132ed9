set design pme
set macro_masters {fakeram7_64x256}
# the partition's counter SRAM, for flat timing
set counter_sram fakeram_256x64
set partition pme_slice
set block_lefs [list $::env(PNR_BLOCK_DIR)/pme_slice.lef]
set block_libs [list $::env(PNR_BLOCK_DIR)/pme_slice.lib]

# floorplan
set target_utilization 0.52
# RTL freeze: the spine that 52% gave on the frozen netlists; the core's height follows from the
# partition's (specification, section RTL freeze)
set frozen_spine_width 96.336
set die_margin 1.08
set partition_channel 10.0
set middle_band_height 110.0
set keepout_size 20.0
# The keep-out stands this far below the north staging group, so that the channel's wires can turn
# east and west above it.
set keepout_gap 10.8
set keepout_halo 4.0
set macro_halo 2.0
set staging_channel 24.0

# routing
set min_route_layer M2
set max_route_layer M7

# scan
set chains {clk_core {16 17 18 19} pclk {20}}

# bumps
set bump_pitch 50.0
set bump_size 16.0

# clock tree
set clock_port clk_core
set clock_layer M5
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30
set max_clock_skew 40
set clock_slew_limit 60
set partition_clock_buffer BUFx4_ASAP7_75t_R

# IR repair
# A staging SRAM's clock buffer keeps 4 um from every macro and from the keep-out, and 10 um from
# the other SRAMs' clock buffers, and is sought within 20 um of its SRAM's clock pin.
set clock_buffer_clearance 4.0
set clock_buffer_spacing 10.0
set clock_buffer_search 20.0

# timing repair
set port_buffer BUFx2_ASAP7_75t_R
# Repair keeps 10% of every slew limit in hand. Sign-off's extraction read a hold buffer's edge 1%
# over its limit where the router's read it under.
set slew_margin 10
set setup_margin 10
set hold_margin 10
set dont_use_cells {SDF* ICG* DFF* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set delay_cells {HB*xp67_ASAP7_75t_*}
set route_adjustment 0.25

# finish
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# speed grade: PME_GRADE names a file of settings that change the ones above or add to them; unset,
# the settings are release 1.1's
if {[info exists ::env(PME_GRADE)] && $::env(PME_GRADE) ne ""} {
  source flow/pme/grade_$::env(PME_GRADE).tcl
}
