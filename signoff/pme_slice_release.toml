# What the partition's configurations of releases 1.0 to 1.5 share beyond pme_slice_common.toml: the
# counter SRAM and the outline frozen at the RTL freeze. Release 1.6's derivative has its own.

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# the outline frozen at the RTL freeze (specification, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 71.6035
max = 71.6045

[[goal]]
figure = "die_height_um"
min = 142.0195
max = 142.0205
