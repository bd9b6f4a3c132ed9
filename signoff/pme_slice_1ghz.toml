include = ["signoff/pme_slice_1ghz.limits.toml", "signoff/pme_slice_common.toml", "signoff/pme_slice_release.toml"]
# releases 1.2 and 1.3: the partition of release 1.1 at a 1.000 ns clk_core period, the bench at that
# period; release 1.3 holds spare groups
design = "build/eco/pme_slice_1ghz.json"

# build folders of the grade, which a run can move with -D
[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1000"
synth = "build/synth_1ghz"
pnr = "build/pnr_1ghz"
layout = "6_final"

[files]
synth = "$synth/pme_slice/synth.v"
def = "$pnr/pme_slice/$layout.def"
gds = "$pnr/pme_slice/6_final.gds"

# The grade is laid again from synthesis in the place of release 1.1's partition, so that the top
# of either release takes it: outline, pins and pin order as released.
[frozen]
start = "build/pnr/pme_slice/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "a speed grade that drops into release 1.1's place: the partition is synthesized, placed and routed again inside the released outline and pins"
