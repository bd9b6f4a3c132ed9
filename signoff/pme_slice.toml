include = ["signoff/pme_slice.limits.toml", "signoff/pme_slice_common.toml", "signoff/pme_slice_release.toml"]
design = "designs/pme_slice.json"

# build folders, which a run can move with -D
[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
synth = "build/synth"
pnr = "build/pnr"
# the layout read as DEF; ir_before, the routed layout ahead of its IR repair, gives the drop before that stage
layout = "6_final"

[files]
synth = "$synth/pme_slice/synth.v"
def = "$pnr/pme_slice/$layout.def"
gds = "$pnr/pme_slice/6_final.gds"
