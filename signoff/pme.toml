include = ["signoff/pme.limits.toml", "signoff/pme_bumps.toml"]
design = "design.json"
# the top times the whole die; its tools run longer
patience = 2

# build folders, which a run can move with -D
[vars]
synth = "build/synth"
pnr = "build/pnr"

[files]
synth = "$synth/pme/synth.v"
def = "$pnr/pme/6_final.def"
gds = "$pnr/pme/6_final.gds"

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
