# What the top's configurations of releases 1.0 to 1.5 share beyond pme_common.toml: the counter
# SRAM, the committed bump list and the outline frozen at the RTL freeze. Release 1.6's derivative has
# its own.

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# the bump list is committed so that every run can read it, and must equal the one the power grid step writes
[[rebuilt]]
committed = "signoff/pme_bumps.toml"
built = "$pnr/pme/power_sources.toml"

# the outline frozen at the RTL freeze (specification, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 241.7035
max = 241.7045

[[goal]]
figure = "die_height_um"
min = 296.1895
max = 296.1905
