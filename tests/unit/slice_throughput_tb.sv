`timescale 1ns / 1ps

module slice_throughput_tb;
  import pme_pkg::*;

  localparam int CYCLES = 70000;
  localparam int GOAL_MILLI = 1980;

  logic clk;
  logic core_rst_n;
  logic [SLICES-1:0] acc_ready;
  logic ready;
  logic [1:0] input_valid;
  logic [1:0][1:0] input_slice;
  logic [1:0][SET_W-1:0] input_set;
  logic [1:0][TAG_W-1:0] input_tag;
  logic [1:0] hash_valid;
  logic [1:0][1:0] hash_slice;
  logic [1:0][SET_W-1:0] hash_set;
  logic [1:0][TAG_W-1:0] hash_tag;
  int accepted;
  int measured;
  int seed;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // top side: accept register, hash register and the registered AND of the slices' ready
  always @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      input_valid <= '0;
      hash_valid <= '0;
    end else begin
      ready <= &acc_ready;
      for (int l = 0; l < 2; l++) begin
        input_valid[l] <= ready;
        input_slice[l] <= 2'($urandom());
        input_set[l] <= 9'($urandom());
        input_tag[l] <= 22'($urandom());
      end
      hash_valid <= input_valid;
      hash_slice <= input_slice;
      hash_set <= input_set;
      hash_tag <= input_tag;
      if (measured >= 0 && ready) begin
        accepted <= accepted + 2;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    pme_slice u_slice (
      .clk_core           (clk),
      .core_rst_n         (core_rst_n),
      .table_clear        (1'b1),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            (4'h0),
      .scan_out           (),
      .acc0_valid         (hash_valid[0] && hash_slice[0] == 2'(s)),
      .acc0_set           (hash_set[0]),
      .acc0_tag           (hash_tag[0]),
      .acc0_line          (6'd0),
      .acc0_store         (1'b0),
      .acc1_valid         (hash_valid[1] && hash_slice[1] == 2'(s)),
      .acc1_set           (hash_set[1]),
      .acc1_tag           (hash_tag[1]),
      .acc1_line          (6'd0),
      .acc1_store         (1'b0),
      .acc_ready          (acc_ready[s]),
      .vrd0_code          (),
      .vrd0_frame         (),
      .vrd1_code          (),
      .vrd1_frame         (),
      .cfg_count_enable   (1'b1),
      .cfg_migrate_enable (1'b0),
      .cfg_threshold      (8'd64),
      .cfg_decay_interval (24'd65536),
      .cfg_redo_limit     (4'd4),
      .cfg_retire_interval(16'd64),
      .frame_req          (),
      .frame_grant        (1'b0),
      .frame_grant_value  ('0),
      .frame_free         (),
      .frame_free_value   (),
      .rd_valid           (),
      .rd_line            (),
      .rd_tag             (),
      .rd_set             (),
      .rd_frame           (),
      .rd_credit          (1'b0),
      .line_done          (1'b0),
      .line_done_line     ('0),
      .commit_req         (),
      .commit_tag         (),
      .commit_set         (),
      .commit_frame       (),
      .commit_ack         (1'b0),
      .abort_pulse        (),
      .bist_start         (1'b0),
      .bist_busy          (),
      .bist_done          (),
      .bist_fail          ()
    );
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    accepted = 0;
    measured = -1;
    core_rst_n = 1'b0;
    repeat (70) @(posedge clk);
    core_rst_n <= 1'b1;
    wait (ready);
    @(posedge clk);
    measured = 0;
    repeat (CYCLES) begin
      @(posedge clk);
      measured++;
    end
    $display("FIGURE access_rate_milli %0d", accepted * 1000 / measured);
    if (accepted * 1000 / measured < GOAL_MILLI) begin
      $error("%0d accesses in %0d cycles, below %0d per 1000", accepted, measured, GOAL_MILLI);
    end else begin
      $display("slice_throughput_tb: PASS");
    end
    $finish;
  end

endmodule
