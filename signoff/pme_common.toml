# What the top's sign-off configurations share: those of releases 1.0 to 1.5 and of release 1.6's
# derivative, which differ only in their period, sources, layouts and what a later release adds. Each
# includes this file and sets core_period, clk_core's mission period in ps.

# test pins, clocks and resets, which the specification gives no budget: a fifth of the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

[[mode]]
name = "mbist"
sdc = ["constraints/pme_mbist.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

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
