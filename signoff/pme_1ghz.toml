include = ["signoff/pme_1ghz.limits.toml", "signoff/pme_bumps.toml", "signoff/pme_common.toml", "signoff/pme_release.toml"]
# releases 1.2 and 1.3: release 1.1's top at a 1.000 ns clk_core period, the bench at that period; release
# 1.3 holds spare groups
design = "build/eco/design_1ghz.json"
patience = 2

# build folders of the grade, which a run can move with -D
[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1000"
synth = "build/synth_1ghz"
pnr = "build/pnr_1ghz"
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme/$layout.def"
gds = "$pnr/pme/6_final.gds"

# The grade is laid again from synthesis in the place of release 1.1's top in the GPU floorplan:
# die and core outline, pins and pin order as released.
[frozen]
start = "build/pnr/pme_eco/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "a speed grade that drops into release 1.1's place: the top is synthesized, placed and routed again inside the released outline and pins"

# A copy engine that presents no link read must fail the bench, the virus run on its count of
# response beats among the failures (test-virus-copies shows that error).
[[fault]]
name = "copies_nothing"
build = "sed -i -e 's/^    \\.link_req_valid  (link_req_valid),$/    .link_req_valid  (),/' -e \"s/^endmodule$/  assign link_req_valid = 1'b0;\\nendmodule/\" build/eco/src/rtl/pme.sv && grep -q '^    .link_req_valid  (),$' build/eco/src/rtl/pme.sv"
fails = "bench"
