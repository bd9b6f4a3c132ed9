include = "signoff/pme.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pme/synth.v"
def = "build/pnr/pme/placed.def"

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
