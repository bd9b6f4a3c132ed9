include = ["signoff/pme.limits.toml", "signoff/pme_bumps.toml", "signoff/pme_common.toml", "signoff/pme_release.toml"]
design = "design.json"
# the top times the whole die; its tools run longer
patience = 2

# build folders, which a run can move with -D
[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
synth = "build/synth"
pnr = "build/pnr"
# the layout read as DEF; ir_before, the routed layout ahead of its IR repair, gives the drop before that stage
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme/$layout.def"
gds = "$pnr/pme/6_final.gds"
