include = "signoff/pme_slice.limits.toml"
design = "designs/pme_slice.json"

[files]
synth = "build/synth/pme_slice/synth.v"
def = "build/pnr/pme_slice/placed.def"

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
