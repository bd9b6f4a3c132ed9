include = "signoff/pme_slice.limits.toml"
design = "designs/pme_slice.json"

# build folders, which a run can move with -D
[vars]
synth = "build/synth"
pnr = "build/pnr"
# the layout read as DEF; ir_before, the routed layout ahead of its IR repair, gives the drop before that stage
layout = "6_final"

[files]
synth = "$synth/pme_slice/synth.v"
def = "$pnr/pme_slice/$layout.def"
gds = "$pnr/pme_slice/6_final.gds"

# partition ports: 60% of the period outside, from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.7056]
output_ns = [0.0, 0.7056]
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

[[mode]]
name = "shift"
sdc = ["constraints/pme_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pme_slice_mbist.sdc"]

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
