# What the partition's sign-off configurations share: the partition of releases 1.0 and 1.1
# (pme_slice) and of the 1 GHz grade of release 1.2 (pme_slice_1ghz), which differ only in their
# period, sources and layouts. Each includes this file and sets core_period, clk_core's mission
# period in ps.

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# the top's staging SRAM, simulated around the partition in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# the outline frozen at the RTL freeze (specification, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 71.6035
max = 71.6045

[[goal]]
figure = "die_height_um"
min = 142.0195
max = 142.0205
