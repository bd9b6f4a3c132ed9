source flow/pme_slice/config.tcl
source flow/lib/setup.tcl

read_db $results/1_floorplan.odb
hold_spares

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps become the partition's supply pins, so the top can land its M7 straps on them
# anywhere over the block.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# A speed grade may add M5 pairs at offsets from the core's west edge, one pair at each.
if {[info exists extra_m5_offsets]} {
  foreach offset $extra_m5_offsets {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 2
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# counter SRAMs
# Their supply pins run along M4 over the whole macro; the core's M5 straps cross them.
define_pdn_grid -name srams -macro -cells $counter_sram -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
