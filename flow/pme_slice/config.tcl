set design pme_slice
set counter_sram fakeram_256x64
set macro_masters [list $counter_sram]
set block_lefs {}
set block_libs {}

# floorplan
set target_utilization 0.53
# RTL freeze: the core that 53% gave on the frozen netlist (specification, section RTL freeze)
set frozen_core {70.524 140.940}
set height_over_width 2.0
set die_margin 0.54
set macro_halo 2.0
set bank_pipeline_width 20.0
set bank_spacing 10.8

# routing
set min_route_layer M2
set max_route_layer M6
set supply_pin_layer M6
set route_adjustment 0.25

# scan
set chains {clk_core {0 1 2 3}}

# clock tree
set clock_port clk_core
set clock_layer M5
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30
set max_clock_skew 30
set clock_slew_limit 60

# IR repair
# A counter SRAM's clock buffer keeps 4 um from every SRAM, where the core's straps stop short, and
# 10 um from the other SRAMs' clock buffers, and is sought within 20 um of its SRAM's clock pin.
set clock_buffer_clearance 4.0
set clock_buffer_spacing 10.0
set clock_buffer_search 20.0

# timing repair
set port_buffer BUFx2_ASAP7_75t_R
# Hold repair aims 30 ps past the requirement. Extraction took 12 ps from the global-route estimate
# at FF in the first routed run, and hold inside a partition loses another 4 to 6 ps when the die is
# timed flat.
set setup_margin 10
set hold_margin 30
set dont_use_cells {SDF* ICG* DFF* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set delay_cells {HB*xp67_ASAP7_75t_*}

# finish
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# speed grade: PME_GRADE names a file of settings that change the ones above or add to them; unset,
# the settings are release 1.1's
if {[info exists ::env(PME_GRADE)] && $::env(PME_GRADE) ne ""} {
  source flow/pme_slice/grade_$::env(PME_GRADE).tcl
}
