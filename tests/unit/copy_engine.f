rtl/pme_pkg.sv
rtl/assertion_enable.sv
rtl/clock_gate.sv
rtl/copy_engine.sv
rtl/staging_sram.sv
rtl/staging_buffer.sv
tb/sram/fakeram7_64x256.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/copy_engine_tb.sv
