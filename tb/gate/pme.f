rtl/pme_pkg.sv
tb/sram/fakeram_256x64.sv
tb/sram/fakeram7_64x256.sv
tb/gate/pme_bist_tb.sv
