include = ["signoff/pme_lp.limits.toml", "signoff/pme_bumps.toml", "signoff/pme_common.toml", "signoff/pme_release.toml"]
# release 1.5: release 1.1's top with its staging SRAMs' clocks gated, laid out again for less power at
# the virus load, around release 1.5's partition
design = "$eco/design_lp.json"
patience = 2

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
eco = "build/eco_lp"
synth = "build/synth_lp"
pnr = "build/pnr_lp"
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme/$layout.def"
gds = "$pnr/pme/6_final.gds"

[frozen]
start = "build/pnr/pme_eco/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "a drop-in replacement for release 1.1's top: synthesized, placed and routed again inside the released outline and pins"

# release 1.1's faults, planted in this release's own patched copy, and a design that copies nothing
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/pme.sv rtl/commit_control.sv build/eco_lp/src/rtl/"
fails = "bench"

[[fault]]
name = "hold_while_busy_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_busy;/' build/eco_lp/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_once_done_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_done;/' build/eco_lp/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_always"
build = "sed -i \"s/assign bist_hold = bist_busy | bist_done;/assign bist_hold = 1'b1;/\" build/eco_lp/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_inverted"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = ~(bist_busy | bist_done);/' build/eco_lp/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "line_done_not_held"
build = "sed -i 's/assign line_done = copied_line & ~{SLICES{bist_hold}};/assign line_done = copied_line;/' build/eco_lp/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "frame_pop_not_held"
build = "sed -i \"s/assign pool_pop = grant_found & (pool_count != '0) & ~hold;/assign pool_pop = grant_found \\& (pool_count != '0);/\" build/eco_lp/src/rtl/commit_control.sv"
fails = "bench"

[[fault]]
name = "copies_nothing"
build = "sed -i -e 's/^    \\.link_req_valid  (link_req_valid),$/    .link_req_valid  (),/' -e \"s/^endmodule$/  assign link_req_valid = 1'b0;\\nendmodule/\" build/eco_lp/src/rtl/pme.sv && grep -q '^    .link_req_valid  (),$' build/eco_lp/src/rtl/pme.sv"
fails = "bench"

# a staging SRAM whose clock gate never opens, or opens only in cycles without an access
[[fault]]
name = "staging_sram_clock_stopped"
build = "sed -i 's/    .ENA (ce_q),/    .ENA (1'\\''b0),/' build/eco_lp/src/rtl/staging_sram.sv && grep -q \"ENA (1'b0)\" build/eco_lp/src/rtl/staging_sram.sv"
fails = "bench"

[[fault]]
name = "staging_sram_clock_inverted"
build = "sed -i 's/    .ENA (ce_q),/    .ENA (~ce_q),/' build/eco_lp/src/rtl/staging_sram.sv && grep -q 'ENA (~ce_q)' build/eco_lp/src/rtl/staging_sram.sv"
fails = "bench"
