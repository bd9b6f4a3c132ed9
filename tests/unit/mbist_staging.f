rtl/pme_pkg.sv
rtl/assertion_enable.sv
rtl/clock_gate.sv
rtl/staging_sram.sv
rtl/staging_buffer.sv
rtl/mbist_staging.sv
tb/sram/fakeram7_64x256.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/mbist_staging_tb.sv
