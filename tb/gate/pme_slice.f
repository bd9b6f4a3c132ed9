rtl/pme_pkg.sv
tb/sram/fakeram_256x64.sv
tb/gate/pme_slice_bist_tb.sv
