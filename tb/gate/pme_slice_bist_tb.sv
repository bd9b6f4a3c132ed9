`timescale 1ns/1ps
module pme_slice_bist_tb;
  import pme_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int READY_LIMIT = 600;
  localparam int DONE_LIMIT = 4000;
  localparam int HOLD_CYCLES = 32;

  // the 2,578 edges from the pin less the synchronizer, the top's start register, its input
  // register for the slice's done and the mbist_done register
  localparam int DONE_EDGE = 2573;

  // a second start while the run is busy, which must be ignored
  localparam int SECOND_START_EDGE = 1000;

  logic clk_core = 1'b0;
  logic core_rst_n;
  logic table_clear;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic acc0_valid;
  logic [SET_W-1:0] acc0_set;
  logic [TAG_W-1:0] acc0_tag;
  logic [LINE_W-1:0] acc0_line;
  logic acc0_store;
  logic acc1_valid;
  logic [SET_W-1:0] acc1_set;
  logic [TAG_W-1:0] acc1_tag;
  logic [LINE_W-1:0] acc1_line;
  logic acc1_store;
  logic acc_ready;
  logic [1:0] vrd0_code;
  logic [FRAME_W-1:0] vrd0_frame;
  logic [1:0] vrd1_code;
  logic [FRAME_W-1:0] vrd1_frame;
  logic cfg_count_enable;
  logic cfg_migrate_enable;
  logic [COUNT_W-1:0] cfg_threshold;
  logic [23:0] cfg_decay_interval;
  logic [3:0] cfg_redo_limit;
  logic [15:0] cfg_retire_interval;
  logic frame_req;
  logic frame_grant;
  logic [FRAME_W-1:0] frame_grant_value;
  logic frame_free;
  logic [FRAME_W-1:0] frame_free_value;
  logic rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic [TAG_W-1:0] rd_tag;
  logic [SET_W-1:0] rd_set;
  logic [FRAME_W-1:0] rd_frame;
  logic rd_credit;
  logic line_done;
  logic [LINE_W-1:0] line_done_line;
  logic commit_req;
  logic [TAG_W-1:0] commit_tag;
  logic [SET_W-1:0] commit_set;
  logic [FRAME_W-1:0] commit_frame;
  logic commit_ack;
  logic abort_pulse;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [3:0] bist_fail;

  pme_slice dut (.*);

  // clk_core at the period given by +period_ns, 1.176 ns without it
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk_core = ~clk_core;
  end

  // measured period, which gate_bist.py compares with the one asked for
  initial begin
    realtime first_rise;
    @(posedge clk_core);
    first_rise = $realtime;
    @(posedge clk_core);
    $display("GATE BIST clk_core period %0.3f ns", $realtime - first_rise);
  end

  int errors = 0;

  function automatic void error(string text);
    errors++;
    $error("GATE BIST: %s", text);
  endfunction

  // idle inputs at the register values after reset
  initial begin
    core_rst_n = 1'b0;
    table_clear = 1'b1;
    scan_en = 1'b0;
    test_mode = $test$plusargs("test_mode");
    scan_in = '0;
    {acc0_valid, acc0_set, acc0_tag, acc0_line, acc0_store} = '0;
    {acc1_valid, acc1_set, acc1_tag, acc1_line, acc1_store} = '0;
    cfg_count_enable = 1'b1;
    cfg_migrate_enable = 1'b1;
    cfg_threshold = 8'd64;
    cfg_decay_interval = 24'd65536;
    cfg_redo_limit = 4'd4;
    cfg_retire_interval = 16'd64;
    {frame_grant, frame_grant_value, rd_credit, line_done, line_done_line, commit_ack} = '0;
    bist_start = 1'b0;
  end

  // edges counted from the one at which the slice's input register takes bist_start high
  int edge_count = 0;
  bit counting = 1'b0;
  int busy_edges = 0;
  int ready_while_busy = 0;
  int unknown_samples = 0;
  int done_edge = 0;

  always @(posedge clk_core) begin
    if (counting) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(negedge clk_core) begin
    if (counting && edge_count > 0) begin
      if ($isunknown({bist_busy, bist_done, bist_fail, acc_ready})) begin
        unknown_samples++;
      end
      if (bist_busy === 1'b1) begin
        busy_edges++;
      end

      // acc_ready is registered from busy, so it may still be high one edge after busy rises
      if (bist_busy === 1'b1 && edge_count > 2 && acc_ready !== 1'b0) begin
        ready_while_busy++;
      end
      if (bist_done === 1'b1 && done_edge == 0) begin
        done_edge = edge_count;
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  logic [3:0] expected_fail;
  int waited;

  initial begin
    if (!$value$plusargs("bist_expect=%h", expected_fail)) begin
      expected_fail = '0;
    end

    // core reset with a table clear, as at power-up
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    table_clear = 1'b0;

    // counter SRAMs cleared
    waited = 0;
    while (acc_ready !== 1'b1 && waited < READY_LIMIT) begin
      cycles(1);
      waited++;
    end
    $display("GATE BIST acc_ready %0d cycles after the reset", waited);
    if (acc_ready !== 1'b1) begin
      error($sformatf("acc_ready not high %0d cycles after the reset", READY_LIMIT));
    end
    if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 4'b0000) begin
      error($sformatf("after the reset busy %b done %b fail %b, expected 0 0 0000", bist_busy, bist_done, bist_fail));
    end

    // one-cycle start, as from the top, and a second one while busy
    bist_start = 1'b1;
    counting = 1'b1;
    cycles(1);
    bist_start = 1'b0;
    wait (edge_count == SECOND_START_EDGE - 1);
    @(negedge clk_core);
    bist_start = 1'b1;
    cycles(1);
    bist_start = 1'b0;

    wait (done_edge != 0 || edge_count == DONE_LIMIT);
    cycles(HOLD_CYCLES);
    counting = 1'b0;

    // outcome
    if (done_edge == 0) begin
      error($sformatf("bist_done not high %0d edges after the start", DONE_LIMIT));
    end else begin
      $display("GATE BIST bist_done rose at edge %0d, expected %0d", done_edge, DONE_EDGE);
      if (done_edge != DONE_EDGE) begin
        error($sformatf("bist_done rose at edge %0d, expected %0d", done_edge, DONE_EDGE));
      end
    end
    $display("GATE BIST busy for %0d edges", busy_edges);
    if (busy_edges != (done_edge != 0 ? done_edge : DONE_EDGE) - 2) begin
      error($sformatf("bist_busy high for %0d edges, expected %0d", busy_edges, (done_edge != 0 ? done_edge : DONE_EDGE) - 2));
    end
    if (ready_while_busy != 0) begin
      error($sformatf("acc_ready not low in %0d samples while the BIST was busy", ready_while_busy));
    end
    if (unknown_samples != 0) begin
      error($sformatf("BIST outputs or acc_ready unknown in %0d samples", unknown_samples));
    end
    if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
      error($sformatf("%0d cycles after the end busy %b done %b, expected 0 1", HOLD_CYCLES, bist_busy, bist_done));
    end
    $display("GATE BIST bist_fail %b, expected %b", bist_fail, expected_fail);
    if (bist_fail !== expected_fail) begin
      error($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));
    end

    if (errors == 0) begin
      $display("GATE BIST PASS");
    end else begin
      $display("GATE BIST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // a hung run must end
  initial begin
    @(posedge clk_core);
    #((RESET_CYCLES + READY_LIMIT + DONE_LIMIT + 2 * HOLD_CYCLES) * period_ns);
    $fatal(1, "GATE BIST: time limit reached");
  end
endmodule
