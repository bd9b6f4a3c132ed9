include = ["signoff/pme_1ghz.limits.toml", "signoff/pme_bumps.toml", "signoff/pme_common.toml", "signoff/pme_release.toml"]
# release 1.4: the transfer-error flag in STATUS, made in metal on release 1.3's top from its spare cells
design = "$eco/design_1ghz.json"
patience = 2

[vars]
# clk_core's mission period in ps, which the constraints read
core_period = "1000"
eco = "build/eco_flag"
synth = "build/eco_flag/synth"
pnr = "build/pnr_1ghz"
layout = "6_final"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme_flag/$layout.def"
gds = "$pnr/pme_flag/6_final.gds"

# The change starts from release 1.3's final top, fill included, and only wires may differ.
[frozen]
start = "$pnr/pme/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on release 1.3's released top: the flag is made of spare cells that stand in place, wired on the metal layers alone, with the pins and clock tree as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the seven new nets, the seven released nets that the change taps or cuts, the spare flop's output
# and the group's two tie nets (specification, section Release 1.4)
[[goal]]
figure = "nets_rerouted"
max = 17

# Each change to the flag must fail the testbench, release 1.3's RTL first. They are made in the
# patched copy of the sources.
[[fault]]
name = "release_1_3_rtl"
build = "cp rtl/apb_regs.sv build/eco_flag/src/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "never_clears"
build = '''sed -i 's/end else if (status_read) begin/end else if (1'"'"'b0) begin/' build/eco_flag/src/rtl/apb_regs.sv && grep -q "else if (1'b0) begin" build/eco_flag/src/rtl/apb_regs.sv'''
fails = "bench"

[[fault]]
name = "cleared_by_every_read"
build = '''sed -i 's/assign status_read = transfer_start & mapped & (index == INDEX_STATUS) & ~apb_pwrite;/assign status_read = transfer_start \& ~apb_pwrite;/' build/eco_flag/src/rtl/apb_regs.sv && grep -q '^  assign status_read = transfer_start & ~apb_pwrite;$' build/eco_flag/src/rtl/apb_regs.sv'''
fails = "bench"

[[fault]]
name = "cleared_by_core_reset"
build = '''sed -i 's/end else if (status_read) begin/end else if (status_read || core_reset_sync) begin/' build/eco_flag/src/rtl/apb_regs.sv && grep -q 'else if (status_read || core_reset_sync) begin' build/eco_flag/src/rtl/apb_regs.sv'''
fails = "bench"

[[fault]]
name = "set_by_every_completion"
build = '''sed -i 's/end else if (access_phase && pready_q && pslverr_q) begin/end else if (access_phase \&\& pready_q) begin/' build/eco_flag/src/rtl/apb_regs.sv && grep -q 'end else if (access_phase && pready_q) begin' build/eco_flag/src/rtl/apb_regs.sv'''
fails = "bench"

[[fault]]
name = "wrong_bit"
build = '''sed -i "s/{27'd0, error_flag, notice_sync,/{26'd0, error_flag, 1'b0, notice_sync,/" build/eco_flag/src/rtl/apb_regs.sv && grep -q "{26'd0, error_flag, 1'b0, notice_sync," build/eco_flag/src/rtl/apb_regs.sv'''
fails = "bench"
