`verilator_config

// kit cell models are read only to resolve the clock gate
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN

// the package is shared with the top, which uses the rest
lint_off -rule UNUSEDPARAM -file "*rtl/pme_pkg.sv"

// scan chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/pme_slice.sv" -match "*scan_in*"

// the SRAM model's fault injection reads plusargs into integers
lint_off -rule UNUSEDSIGNAL -file "*tb/sram/fakeram_256x64.sv"
