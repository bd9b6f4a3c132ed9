module pme_slice
  import pme_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic table_clear,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic acc0_valid,
  input  logic [SET_W-1:0] acc0_set,
  input  logic [TAG_W-1:0] acc0_tag,
  input  logic [LINE_W-1:0] acc0_line,
  input  logic acc0_store,
  input  logic acc1_valid,
  input  logic [SET_W-1:0] acc1_set,
  input  logic [TAG_W-1:0] acc1_tag,
  input  logic [LINE_W-1:0] acc1_line,
  input  logic acc1_store,
  output logic acc_ready,
  output logic [1:0] vrd0_code,
  output logic [FRAME_W-1:0] vrd0_frame,
  output logic [1:0] vrd1_code,
  output logic [FRAME_W-1:0] vrd1_frame,
  input  logic cfg_count_enable,
  input  logic cfg_migrate_enable,
  input  logic [COUNT_W-1:0] cfg_threshold,
  input  logic [23:0] cfg_decay_interval,
  input  logic [3:0] cfg_redo_limit,
  input  logic [15:0] cfg_retire_interval,
  output logic frame_req,
  input  logic frame_grant,
  input  logic [FRAME_W-1:0] frame_grant_value,
  output logic frame_free,
  output logic [FRAME_W-1:0] frame_free_value,
  output logic rd_valid,
  output logic [LINE_W-1:0] rd_line,
  output logic [TAG_W-1:0] rd_tag,
  output logic [SET_W-1:0] rd_set,
  output logic [FRAME_W-1:0] rd_frame,
  input  logic rd_credit,
  input  logic line_done,
  input  logic [LINE_W-1:0] line_done_line,
  output logic commit_req,
  output logic [TAG_W-1:0] commit_tag,
  output logic [SET_W-1:0] commit_set,
  output logic [FRAME_W-1:0] commit_frame,
  input  logic commit_ack,
  output logic abort_pulse,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic [3:0] bist_fail
);

  logic clk;
  logic rst_n;
  logic clear_table;
  logic test_enable;

  // input registers
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][SET_W-1:0] lane_set;
  logic [LANES-1:0][TAG_W-1:0] lane_tag;
  logic [LANES-1:0][LINE_W-1:0] lane_line;
  logic [LANES-1:0] lane_store;
  logic count_enable;
  logic migrate_enable;
  logic [COUNT_W-1:0] threshold;
  logic [23:0] decay_interval;
  logic [3:0] redo_limit;
  logic [15:0] retire_interval;
  logic grant;
  logic [FRAME_W-1:0] grant_value;
  logic credit;
  logic done;
  logic [LINE_W-1:0] done_line;
  logic ack;
  logic start_bist;

  // counting path
  logic [1:0][LANES-1:0] push;
  logic [1:0] head_valid;
  logic [1:0][COUNTER_ADDR_W-1:0] head_addr;
  logic [1:0][TAG_W-1:0] head_tag;
  logic [1:0] room;
  logic [1:0] access_taken;
  logic [1:0] decay_active;
  logic [1:0][COUNTER_ADDR_W-1:0] decay_addr;
  logic [1:0] decay_taken;
  logic [1:0] update_valid;
  way_update_t [1:0] update_kind;
  logic [1:0][COUNTER_ADDR_W-1:0] update_addr;
  logic [1:0][TAG_W-1:0] update_tag;
  logic [1:0] update_taken;
  logic [1:0] alloc_valid;
  logic [1:0][COUNTER_ADDR_W-1:0] alloc_addr;
  logic [1:0][TAG_W-1:0] alloc_tag;
  logic [1:0] clearing;
  logic counter_hold;
  logic [LANES-1:0][1:0] verdict_code;
  logic [LANES-1:0][FRAME_W-1:0] verdict_frame;

  // SRAM ports, SRAM 2b+h holds ways 2h and 2h+1 of bank b
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [1:0][COUNTER_ADDR_W-1:0] sram_addr;
  logic [1:0][1:0][63:0] sram_write_data;
  logic [3:0][63:0] sram_read_data;
  logic bist_select;
  logic bist_ce;
  logic bist_we;
  logic [COUNTER_ADDR_W-1:0] bist_addr;
  logic bist_data;

  assign clk = clk_core;
  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
    clear_table <= table_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      grant <= 1'b0;
      credit <= 1'b0;
      done <= 1'b0;
      ack <= 1'b0;
      start_bist <= 1'b0;
    end else begin
      lane_valid <= {acc1_valid, acc0_valid};
      grant <= frame_grant;
      credit <= rd_credit;
      done <= line_done;
      ack <= commit_ack;
      start_bist <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_set <= {acc1_set, acc0_set};
    lane_tag <= {acc1_tag, acc0_tag};
    lane_line <= {acc1_line, acc0_line};
    lane_store <= {acc1_store, acc0_store};
    count_enable <= cfg_count_enable;
    migrate_enable <= cfg_migrate_enable;
    threshold <= cfg_threshold;
    decay_interval <= cfg_decay_interval;
    redo_limit <= cfg_redo_limit;
    retire_interval <= cfg_retire_interval;
    grant_value <= frame_grant_value;
    done_line <= line_done_line;
  end

  // bank queues, bank = set bit 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_push
      assign push[b][l] = lane_valid[l] & count_enable & (lane_set[l][0] == 1'(b));
    end

    bank_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .push0      (push[b][0]),
      .addr0      (lane_set[0][SET_W-1:1]),
      .tag0       (lane_tag[0]),
      .push1      (push[b][1]),
      .addr1      (lane_set[1][SET_W-1:1]),
      .tag1       (lane_tag[1]),
      .pop        (access_taken[b]),
      .head_valid (head_valid[b]),
      .head_addr  (head_addr[b]),
      .head_tag   (head_tag[b]),
      .room       (room[b])
    );

    counter_bank u_counter (
      .clk            (clk),
      .rst_n          (rst_n),
      .hold           (counter_hold),
      .migrate_enable (migrate_enable),
      .threshold      (threshold),
      .access_valid   (head_valid[b]),
      .access_addr    (head_addr[b]),
      .access_tag     (head_tag[b]),
      .access_taken   (access_taken[b]),
      .decay_valid    (decay_active[b]),
      .decay_addr     (decay_addr[b]),
      .decay_taken    (decay_taken[b]),
      .update_valid   (update_valid[b]),
      .update_kind    (update_kind[b]),
      .update_addr    (update_addr[b]),
      .update_tag     (update_tag[b]),
      .update_taken   (update_taken[b]),
      .alloc_valid    (alloc_valid[b]),
      .alloc_addr     (alloc_addr[b]),
      .alloc_tag      (alloc_tag[b]),
      .clearing       (clearing[b]),
      .sram_ce        (sram_ce[b]),
      .sram_we        (sram_we[b]),
      .sram_addr      (sram_addr[b]),
      .sram_write_data(sram_write_data[b]),
      .sram_read_data ({sram_read_data[2*b+1], sram_read_data[2*b]})
    );

    for (genvar h = 0; h < 2; h++) begin : g_sram
      counter_sram u_sram (
        .clk            (clk),
        .bist_select    (bist_select),
        .ce             (sram_ce[b]),
        .we             (sram_we[b]),
        .addr           (sram_addr[b]),
        .write_data     (sram_write_data[b][h]),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_write_data({64{bist_data}}),
        .read_data      (sram_read_data[2*b+h])
      );
    end
  end

  decay_sweep u_decay (
    .clk     (clk),
    .rst_n   (rst_n),
    .interval(decay_interval),
    .taken   (decay_taken),
    .active  (decay_active),
    .addr    (decay_addr)
  );

  // ready covers every access the top may still send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ready <= 1'b0;
    end else begin
      acc_ready <= (clearing == 2'b00) & ~bist_busy & (&room);
    end
  end

  migration_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .table_clear      (clear_table),
    .counter_clear    (|clearing),
    .test_enable      (test_enable),
    .lane_valid       (lane_valid),
    .lane_store       (lane_store),
    .lane_tag         (lane_tag),
    .lane_set         (lane_set),
    .lane_line        (lane_line),
    .verdict_code     (verdict_code),
    .verdict_frame    (verdict_frame),
    .alloc_valid      (alloc_valid),
    .alloc_addr       (alloc_addr),
    .alloc_tag        (alloc_tag),
    .update_valid     (update_valid),
    .update_kind      (update_kind),
    .update_addr      (update_addr),
    .update_tag       (update_tag),
    .update_taken     (update_taken),
    .redo_limit       (redo_limit),
    .retire_interval  (retire_interval),
    .frame_req        (frame_req),
    .frame_grant      (grant),
    .frame_grant_value(grant_value),
    .frame_free       (frame_free),
    .frame_free_value (frame_free_value),
    .rd_valid         (rd_valid),
    .rd_line          (rd_line),
    .rd_tag           (rd_tag),
    .rd_set           (rd_set),
    .rd_frame         (rd_frame),
    .rd_credit        (credit),
    .line_done        (done),
    .line_done_line   (done_line),
    .commit_req       (commit_req),
    .commit_tag       (commit_tag),
    .commit_set       (commit_set),
    .commit_frame     (commit_frame),
    .commit_ack       (ack),
    .abort_pulse      (abort_pulse)
  );

  assign {vrd1_code, vrd0_code} = verdict_code;
  assign {vrd1_frame, vrd0_frame} = verdict_frame;

  // the counting path stays stopped after a BIST run until the next core reset
  assign counter_hold = bist_busy | bist_done;

  mbist_slice u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start_bist),
    .read_data      (sram_read_data),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .bist_select    (bist_select),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data)
  );

endmodule
