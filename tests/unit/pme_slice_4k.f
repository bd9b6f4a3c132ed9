rtl/pme_pkg.sv
rtl/assertion_enable.sv
rtl/clock_gate.sv
rtl/counter_sram.sv
rtl/bank_queue.sv
rtl/counter_bank.sv
rtl/decay_sweep.sv
rtl/migration_table.sv
rtl/mbist_slice.sv
rtl/pme_slice.sv
tb/sram/fakeram_256x128.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/pme_slice_4k_tb.sv
