include = ["signoff/pme_4k.limits.toml", "signoff/pme_bumps_4k.toml", "signoff/pme_common.toml"]
# release 1.6: the top of release 1.5 around the partition with counters for 4,096 pages, in an
# outline and on bumps of its own
design = "$eco/design_4k.json"
patience = 2

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
eco = "build/eco_4k"
synth = "build/synth_4k"
pnr = "build/pnr_4k"
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme/$layout.def"
gds = "$pnr/pme/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# the bump list is committed so that every run can read it, and must equal the one the power grid step writes
[[rebuilt]]
committed = "signoff/pme_bumps_4k.toml"
built = "$pnr/pme/power_sources.toml"

# release 1.1's faults, planted in this release's own patched copy, and a design that copies nothing
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/pme.sv rtl/commit_control.sv build/eco_4k/src/rtl/"
fails = "bench"

[[fault]]
name = "hold_while_busy_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_busy;/' build/eco_4k/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_once_done_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_done;/' build/eco_4k/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_always"
build = "sed -i \"s/assign bist_hold = bist_busy | bist_done;/assign bist_hold = 1'b1;/\" build/eco_4k/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_inverted"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = ~(bist_busy | bist_done);/' build/eco_4k/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "line_done_not_held"
build = "sed -i 's/assign line_done = copied_line & ~{SLICES{bist_hold}};/assign line_done = copied_line;/' build/eco_4k/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "frame_pop_not_held"
build = "sed -i \"s/assign pool_pop = grant_found & (pool_count != '0) & ~hold;/assign pool_pop = grant_found \\& (pool_count != '0);/\" build/eco_4k/src/rtl/commit_control.sv"
fails = "bench"

[[fault]]
name = "copies_nothing"
build = "sed -i -e 's/^    \\.link_req_valid  (link_req_valid),$/    .link_req_valid  (),/' -e \"s/^endmodule$/  assign link_req_valid = 1'b0;\\nendmodule/\" build/eco_4k/src/rtl/pme.sv && grep -q '^    .link_req_valid  (),$' build/eco_4k/src/rtl/pme.sv"
fails = "bench"

# a staging SRAM whose clock gate never opens, or opens only in cycles without an access
[[fault]]
name = "staging_sram_clock_stopped"
build = "sed -i 's/    .ENA (ce_q),/    .ENA (1'\\''b0),/' build/eco_4k/src/rtl/staging_sram.sv && grep -q \"ENA (1'b0)\" build/eco_4k/src/rtl/staging_sram.sv"
fails = "bench"

[[fault]]
name = "staging_sram_clock_inverted"
build = "sed -i 's/    .ENA (ce_q),/    .ENA (~ce_q),/' build/eco_4k/src/rtl/staging_sram.sv && grep -q 'ENA (~ce_q)' build/eco_4k/src/rtl/staging_sram.sv"
fails = "bench"

# a design that holds 2,048 pages a slice, set bit 9 never set, and one that keeps release 1.5's fold
[[fault]]
name = "holds_2048_pages"
build = "sed -i 's/lane_set\\[lane\\] <= hash\\[lane\\]\\[SET_W-1:0\\];/lane_set[lane] <= hash[lane][SET_W-2:0];/' build/eco_4k/src/rtl/access_distributor.sv && grep -q 'lane_set\\[lane\\] <= hash\\[lane\\]\\[SET_W-2:0\\];' build/eco_4k/src/rtl/access_distributor.sv"
fails = "bench"

[[fault]]
name = "unshifted_fold"
build = "sed -i 's/localparam int FOLD_SHIFT = 3 \\* (SET_W + 2) - PAGE_W;/localparam int FOLD_SHIFT = 0;/' build/eco_4k/src/rtl/pme_pkg.sv && grep -q 'localparam int FOLD_SHIFT = 0;' build/eco_4k/src/rtl/pme_pkg.sv"
fails = "bench"

# the outline derived from the first synthesis, its spine set by the staging columns
# (specification, section Release 1.6)
[[goal]]
figure = "die_width_um"
min = 274.2115
max = 274.2125

[[goal]]
figure = "die_height_um"
min = 365.3095
max = 365.3105
