include = ["signoff/pme_slice_4k.limits.toml", "signoff/pme_slice_common.toml"]
# release 1.6: the partition of release 1.5 with counters for 4,096 pages on fakeram_256x128, in an
# outline of its own
design = "$eco/pme_slice_4k.json"

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
eco = "build/eco_4k"
synth = "build/synth_4k"
pnr = "build/pnr_4k"
layout = "6_final"

[files]
synth = "$synth/pme_slice/synth.v"
def = "$pnr/pme_slice/$layout.def"
gds = "$pnr/pme_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# a counter SRAM whose clock gate never opens, or opens only in cycles without an access
[[fault]]
name = "counter_sram_clock_stopped"
build = "sed -i 's/    .ENA (ram_ce),/    .ENA (1'\\''b0),/' build/eco_4k/src/rtl/counter_sram.sv && grep -q \"ENA (1'b0)\" build/eco_4k/src/rtl/counter_sram.sv"
fails = "bench"

[[fault]]
name = "counter_sram_clock_inverted"
build = "sed -i 's/    .ENA (ram_ce),/    .ENA (~ram_ce),/' build/eco_4k/src/rtl/counter_sram.sv && grep -q 'ENA (~ram_ce)' build/eco_4k/src/rtl/counter_sram.sv"
fails = "bench"

# the outline derived from the first synthesis at 53% and 1:2 (specification, section Release 1.6)
[[goal]]
figure = "die_width_um"
min = 88.7755
max = 88.7765

[[goal]]
figure = "die_height_um"
min = 176.5795
max = 176.5805
