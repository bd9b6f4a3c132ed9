# What the partition's sign-off configurations share: those of releases 1.0 to 1.5 and of release
# 1.6's derivative, which differ only in their period, sources, layouts and counter SRAM. Each
# includes this file and sets core_period, clk_core's mission period in ps.

# partition ports: 60% of the period outside, from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pme_slice_func.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_slice_shift.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

[[mode]]
name = "mbist"
sdc = ["constraints/pme_slice_mbist.sdc"]
vars = { PME_CORE_PERIOD = "$core_period" }

# the top's staging SRAM, simulated around the partition in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
