include = ["signoff/pme.limits.toml", "signoff/pme_bumps.toml"]
# release 1.1: the BIST interlock, patched into a copy of the sources and laid on the released top
design = "build/eco/design.json"
patience = 2

[vars]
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

# test pins, clocks and resets, which the specification gives no budget: a fifth of the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2352]
output_ns = [0.0, 0.2352]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pme_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# the partition, hardened once and placed four times
[[macro]]
name = "pme_slice"
lef = "$pnr/pme_slice/views/pme_slice.lef"
gds = "$pnr/pme_slice/6_final.gds"
lib = { slow = "$pnr/pme_slice/views/pme_slice_ss.lib", typical = "$pnr/pme_slice/views/pme_slice_tt.lib", fast = "$pnr/pme_slice/views/pme_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# the bump list is committed so that every run can read it, and must equal the one the power grid step writes
[[rebuilt]]
committed = "signoff/pme_bumps.toml"
built = "$pnr/pme/power_sources.toml"

# the register file is 24 bits wide at most
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 23 (Interface, Register interface), so the upper write-data bits are read by nothing"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "outside reset, taken through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_seen_sync.stage1", "u_apb_reset_sync.stage1"]
reason = "outside reset, taken through the APB reset synchronizer and, for the table clear, a synchronizer into clk_core"

[[crossing]]
scheme = "reset"
from = ["core_in_reset"]
reason = "the core's reset state, read in pclk only through a synchronizer for STATUS and the APB slave"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist_control.u_start_sync.stage1"]
reason = "outside test pin, asynchronous by the specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_distributor.clearing", "u_apb_regs.access_request", "u_apb_regs.config_request", "u_copy_engine.draining_q", "u_core_registers.access_acknowledge", "u_core_registers.config_acknowledge", "u_commit_control.notice_pending"]
reason = "handshake requests and acknowledges and registered status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_ctrl", "u_apb_regs.config_threshold", "u_apb_regs.config_decay_interval", "u_apb_regs.config_redo_limit", "u_apb_regs.config_retire_interval"]
reason = "configuration words held stable while the four-phase request is high, and taken in clk_core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_data", "u_apb_regs.access_index", "u_apb_regs.access_write"]
reason = "core-side register transfer held stable while the synchronized access request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_data", "u_core_registers.response_error"]
reason = "response held stable while the acknowledge is high, and taken in pclk only once the synchronized acknowledge is seen"

# the outline frozen at the RTL freeze (specification, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 241.7035
max = 241.7045

[[goal]]
figure = "die_height_um"
min = 296.1895
max = 296.1905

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
