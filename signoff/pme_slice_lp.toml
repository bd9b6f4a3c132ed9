include = ["signoff/pme_slice_lp.limits.toml", "signoff/pme_slice_common.toml", "signoff/pme_slice_release.toml"]
# release 1.5: release 1.1's partition with its counter SRAMs' clocks gated, laid out again for less
# power at the virus load
design = "$eco/pme_slice_lp.json"

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
eco = "build/eco_lp"
synth = "build/synth_lp"
pnr = "build/pnr_lp"
layout = "6_final"

[files]
synth = "$synth/pme_slice/synth.v"
def = "$pnr/pme_slice/$layout.def"
gds = "$pnr/pme_slice/6_final.gds"

[frozen]
start = "build/pnr/pme_slice/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "a drop-in replacement for release 1.1's partition: synthesized, placed and routed again inside the released outline and pins"

# a counter SRAM whose clock gate never opens, or opens only in cycles without an access
[[fault]]
name = "counter_sram_clock_stopped"
build = "sed -i 's/    .ENA (ram_ce),/    .ENA (1'\\''b0),/' build/eco_lp/src/rtl/counter_sram.sv && grep -q \"ENA (1'b0)\" build/eco_lp/src/rtl/counter_sram.sv"
fails = "bench"

[[fault]]
name = "counter_sram_clock_inverted"
build = "sed -i 's/    .ENA (ram_ce),/    .ENA (~ram_ce),/' build/eco_lp/src/rtl/counter_sram.sv && grep -q 'ENA (~ram_ce)' build/eco_lp/src/rtl/counter_sram.sv"
fails = "bench"
