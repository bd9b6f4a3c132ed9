source flow/pme/config.tcl
set timing_corners {SS FF}
set views $::env(PNR_BLOCK_DIR)/views
set block_lefs [list $views/$partition.lef]
set block_libs {}
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/blocks.tcl
read_block_views $views $partition

# the released top with the flag's wires spliced in
read_def $results/flag_spliced.def
hold_spares
set reports $results/reports
file mkdir $reports

set ::clock_tree_built 1
read_checked_constraints
set_propagated_clock [all_clocks]

# checks of the changed layout
check_placement
check_supplies {VDD VSS}
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
save_stage 6_final
write_verilog $results/6_final.v

# parasitics and timing
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extract
extract_parasitics {*}$extract_options
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage_timing $reports/final
report_block_clocks $partition $clock_port $reports/final_blocks.rpt

# slack through each spare that the change uses
set channel [open $reports/flag_spares.rpt w]
foreach line [split [string trim [read [open $results/used_spares.txt]]] "\n"] {
  lassign $line name master
  set inst [[ord::get_db_block] findInst $name]
  foreach corner $timing_corners {
    foreach {check delay} {setup max hold min} {
      if {[string match SDF* $master]} {
        set paths [find_timing_paths -to [get_pins $name/D] -path_delay $delay -corner $corner]
      } else {
        set output [[output_iterm $inst] getMTerm]
        set paths [find_timing_paths -through [get_pins $name/[$output getName]] -path_delay $delay -corner $corner]
      }
      if {[llength $paths] == 0} {
        error "flag finish: no timed path through $name"
      }
      puts $channel [format "%s %s %s %s %.1f ps" $name $master $corner $check \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
close $channel
