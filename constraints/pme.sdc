# clk_core's mission period in ps: 1176 (850 MHz), or a speed grade's from PME_CORE_PERIOD, which the
# grade's flow and sign-off set in the environment (1000 for the 1 GHz grade)
if {[info exists ::env(PME_CORE_PERIOD)] && $::env(PME_CORE_PERIOD) ne ""} {
  set func_period $::env(PME_CORE_PERIOD)
} else {
  set func_period 1176
}
set core_period [expr {$pme_mode eq "shift" ? 10000 : $func_period}]
set apb_period 10000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the staging SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# mode
switch $pme_mode {
  func {
    # mission mode: scan and test controls off
    set_case_analysis 0 [get_ports scan_en]
    # mission mode: clock gates work on their enables
    set_case_analysis 0 [get_ports test_mode]
    # mission mode: the staging SRAMs are driven by the copy engine (the bist select register holds 0 on q)
    set_case_analysis 1 [get_pins {u_mbist_staging.bist_select$*/QN}]
  }
  shift {
    # scan shift: every flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
    # scan shift: clock gates are held open
    set_case_analysis 1 [get_ports test_mode]
  }
  mbist {
    # bist at speed: no scan
    set_case_analysis 0 [get_ports scan_en]
    # bist at speed: clock gates work on their enables
    set_case_analysis 0 [get_ports test_mode]
    # bist at speed: the staging SRAMs are driven by their bist (the bist select register holds 1 on q)
    set_case_analysis 0 [get_pins {u_mbist_staging.bist_select$*/QN}]
  }
}

# drivers and loads
# timing views are written with pme_views set, because the abstract would count the driver into
# every arc
if {![info exists pme_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

proc port_budget {clock budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

if {$pme_mode eq "shift"} {
  set west_budget 3500
  set north_budget 3500
  set south_budget 3500
  set test_budget 3500
} else {
  set west_budget 590
  set north_budget 530
  set south_budget 470
  set test_budget [expr {$core_period / 5}]
}

# west: access records and verdicts
port_budget $core_clock $west_budget {access* verdict*}

# north: link requests and responses
port_budget $core_clock $north_budget {link_*}

# south: local writes and remap notices
port_budget $core_clock $south_budget {local_* remap_*}

# east: apb
port_budget $apb_clock 3500 {apb_*}

# east: bist status and scan chains, the last chain on pclk and all others on clk_core. The tester reads
# these at the shift clock or once the bist has ended, so at the core clock they take a fifth of it outside.
set core_test_ports {mbist_done mbist_fail}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_test_ports scan_in[$chain] scan_out[$chain]
}
port_budget $core_clock $test_budget $core_test_ports
port_budget $apb_clock 3500 {scan_in[20] scan_out[20]}

# east: test controls, only where no case analysis holds them. They switch in shift alone, on the 10 ns
# shift clock, so they get the whole core period here and keep their hold check for the repair.
if {$pme_mode eq "layout"} {
  port_budget $core_clock 0 {scan_en test_mode}
}

# crossings
# pclk to clk_core: every crossing goes through a synchronizer or a handshake whose data is held,
# so the two asynchronous clocks get a bound of one mission core period instead of a cycle relation
set_max_delay $func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# pclk to clk_core: asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# clk_core to pclk: the same synchronizers and handshakes in the other direction
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# clk_core to pclk: asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous inputs
set_input_delay 0 -clock clk_core [get_ports {rst_core_n mbist_start}]
set_input_delay 0 -clock pclk [get_ports presetn]
# the resets and the bist start pin reach only synchronizer first stages, and the input delay of 0
# lets the bound count from the pin
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_core_n mbist_start presetn}]
# asynchronous pins have no hold relation to either clock, and the bound above stays
set_false_path -hold -from [get_ports {rst_core_n mbist_start presetn}]
