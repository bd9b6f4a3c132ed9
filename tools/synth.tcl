set sources [lassign $argv top out_dir sdc_file]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner, rvt first
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# flops come from the rvt library alone
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# macros last, since the first library sets the units; release 1.6 names its own counter SRAM
if {$top eq "pme"} {
  read_liberty $lib_dir/fakeram7_64x256.lib
} elseif {[info exists ::env(COUNTER_SRAM)]} {
  read_liberty $lib_dir/$::env(COUNTER_SRAM).lib
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
}

# every flop must have a scan twin, and scan flops are swapped in after the floorplan
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

if {$top eq "pme"} {
  read_rtl -top pme -blackbox pme_slice {*}$sources
} else {
  read_rtl -top pme_slice {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
