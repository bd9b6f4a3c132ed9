# clk_core's mission period in ps: 1176 (850 MHz), or a speed grade's from PME_CORE_PERIOD, which the
# grade's flow and sign-off set in the environment (1000 for the 1 GHz grade)
if {[info exists ::env(PME_CORE_PERIOD)] && $::env(PME_CORE_PERIOD) ne ""} {
  set func_period $::env(PME_CORE_PERIOD)
} else {
  set func_period 1176
}
set core_period [expr {$pme_mode eq "shift" ? 10000 : $func_period}]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the counter SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# mode
switch $pme_mode {
  func {
    # mission mode: scan and test controls off
    set_case_analysis 0 [get_ports scan_en]
    # mission mode: clock gates work on their enables
    set_case_analysis 0 [get_ports test_mode]
    # mission mode: the counter SRAMs are driven by the banks (the bist select register holds 0 on q)
    set_case_analysis 1 [get_pins {u_mbist.bist_select$*/QN}]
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
    # bist at speed: the counter SRAMs are driven by their bist (the bist select register holds 1 on q)
    set_case_analysis 0 [get_pins {u_mbist.bist_select$*/QN}]
  }
}

# drivers and loads; timing views are written with pme_views set, because the abstract would count
# the driver into every arc
if {![info exists pme_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# every boundary signal is registered on both sides, and the slice takes 40% of the period on its side
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set boundary_budget [expr {0.6 * $core_period}]
set controls {clk_core scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $controls} {
    lappend inputs $port
  }
}
set_input_delay {*}$core_clock -max $boundary_budget $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $boundary_budget [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# test controls, only where no case analysis holds them. They switch in shift alone, on the 10 ns shift
# clock, so they get the whole core period here and keep their hold check for the repair.
if {$pme_mode eq "layout"} {
  set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]
}
