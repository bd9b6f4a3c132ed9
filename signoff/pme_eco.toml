include = ["signoff/pme.limits.toml", "signoff/pme_bumps.toml", "signoff/pme_common.toml", "signoff/pme_release.toml"]
# release 1.1: the BIST interlock, patched into a copy of the sources and laid on the released top
design = "build/eco/design.json"
patience = 2

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1176"
synth = "build/eco/synth"
pnr = "build/pnr"
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme_eco/$layout.def"
gds = "$pnr/pme_eco/6_final.gds"

# The ECO starts from the released top after its IR repair stage, before fill. Fill is the flow's
# last stage and comes after the ECO, so only its sites are new.
[frozen]
start = "$pnr/pme/5_power.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the released layout: seven gates in free sites, no start cell moved, the partitions, pins and clock tree as released"

# the gates that the interlock needs (specification, BIST interlock): the hold and its complement,
# one gate at each partition's line-done pin and one on the frame pop; the nets that they cut or join
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# Each change to the interlock's gates must fail the testbench, the released RTL first. They are
# made in the patched copy of the sources.
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/pme.sv rtl/commit_control.sv build/eco/src/rtl/"
fails = "bench"

[[fault]]
name = "hold_while_busy_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_busy;/' build/eco/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_once_done_only"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = bist_done;/' build/eco/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_always"
build = "sed -i \"s/assign bist_hold = bist_busy | bist_done;/assign bist_hold = 1'b1;/\" build/eco/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "hold_inverted"
build = "sed -i 's/assign bist_hold = bist_busy | bist_done;/assign bist_hold = ~(bist_busy | bist_done);/' build/eco/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "line_done_not_held"
build = "sed -i 's/assign line_done = copied_line & ~{SLICES{bist_hold}};/assign line_done = copied_line;/' build/eco/src/rtl/pme.sv"
fails = "bench"

[[fault]]
name = "frame_pop_not_held"
build = "sed -i \"s/assign pool_pop = grant_found & (pool_count != '0) & ~hold;/assign pool_pop = grant_found \\& (pool_count != '0);/\" build/eco/src/rtl/commit_control.sv"
fails = "bench"
