rtl/pme_pkg.sv
rtl/assertion_enable.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_regs.sv
rtl/core_registers.sv
rtl/commit_control.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/apb_regs_tb.sv
