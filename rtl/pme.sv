module pme
  import pme_pkg::*;
(
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_core_n,
  input  logic presetn,

  input  logic access0_valid,
  output logic access0_ready,
  input  logic [PAGE_W-1:0] access0_page,
  input  logic [LINE_W-1:0] access0_line,
  input  logic access0_store,
  input  logic [REQ_TAG_W-1:0] access0_tag,
  input  logic access1_valid,
  output logic access1_ready,
  input  logic [PAGE_W-1:0] access1_page,
  input  logic [LINE_W-1:0] access1_line,
  input  logic access1_store,
  input  logic [REQ_TAG_W-1:0] access1_tag,

  output logic verdict0_valid,
  output logic [1:0] verdict0_code,
  output logic [REQ_TAG_W-1:0] verdict0_tag,
  output logic [FRAME_W-1:0] verdict0_frame,
  output logic verdict1_valid,
  output logic [1:0] verdict1_code,
  output logic [REQ_TAG_W-1:0] verdict1_tag,
  output logic [FRAME_W-1:0] verdict1_frame,

  output logic link_req_valid,
  input  logic link_req_ready,
  output logic [PAGE_W-1:0] link_req_page,
  output logic [LINE_W-1:0] link_req_line,
  output logic [LINK_TAG_W-1:0] link_req_tag,

  input  logic link_rsp_valid,
  output logic link_rsp_ready,
  input  logic [LINK_TAG_W-1:0] link_rsp_tag,
  input  logic link_rsp_beat,
  input  logic [BEAT_W-1:0] link_rsp_data,

  output logic local_wr_valid,
  output logic [FRAME_W-1:0] local_wr_frame,
  output logic [LINE_W-1:0] local_wr_line,
  output logic local_wr_beat,
  output logic [BEAT_W-1:0] local_wr_data,
  input  logic local_wr_credit,

  output logic remap_valid,
  input  logic remap_ready,
  output logic [PAGE_W-1:0] remap_page,
  output logic [FRAME_W-1:0] remap_frame,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [4*SLICES+4:0] scan_in,
  output logic [4*SLICES+4:0] scan_out,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail
);

  // four chains per slice, then four clk_core chains and one pclk chain of the top
  localparam int SCAN_CHAINS = 4 * SLICES + 5;
  localparam int SLICE_CHAINS = 4 * SLICES;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // core reset synchronizer and pipeline
  logic core_rst_sync_n;
  logic core_rst_stage_n;
  logic apb_reset_seen;
  logic table_clear_stage;
  logic distributor_rst_n;
  logic merge_rst_n;
  logic copy_rst_n;
  logic staging_rst_n;
  logic commit_rst_n;
  logic registers_rst_n;
  logic bist_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_table_clear;
  logic core_in_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_rst_sync_n)
  );

  sync_2ff u_apb_reset_seen_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (~presetn),
    .q    (apb_reset_seen)
  );

  // an apb reset seen at any time during a core reset clears committed entries too
  always_ff @(posedge clk_core) begin
    core_rst_stage_n <= core_rst_sync_n;
    table_clear_stage <= ~core_rst_sync_n & (apb_reset_seen | table_clear_stage);
  end

  always_ff @(posedge clk_core) begin
    distributor_rst_n <= core_rst_stage_n;
    merge_rst_n <= core_rst_stage_n;
    copy_rst_n <= core_rst_stage_n;
    staging_rst_n <= core_rst_stage_n;
    commit_rst_n <= core_rst_stage_n;
    registers_rst_n <= core_rst_stage_n;
    bist_rst_n <= core_rst_stage_n;
    slice_rst_n <= {SLICES{core_rst_stage_n}};
    slice_table_clear <= {SLICES{table_clear_stage}};
    core_in_reset <= ~core_rst_stage_n;
  end

  // apb reset
  logic apb_rst_sync_n;
  logic apb_rst_n;

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .async_rst_n(presetn),
    .sync_rst_n (apb_rst_sync_n)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_rst_sync_n;
  end

  // slice boundary
  logic [SLICES-1:0][LANES-1:0] slice_access_valid;
  logic [LANES-1:0][SET_W-1:0] lane_set;
  logic [LANES-1:0][TAG_W-1:0] lane_page_tag;
  logic [LANES-1:0][LINE_W-1:0] lane_line;
  logic [LANES-1:0] lane_store;
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0][LANES-1:0][1:0] slice_code;
  logic [SLICES-1:0][LANES-1:0][FRAME_W-1:0] slice_frame;
  logic [SLICES-1:0] frame_req;
  logic [SLICES-1:0] frame_grant;
  logic [FRAME_W-1:0] frame_grant_value;
  logic [SLICES-1:0] frame_free;
  logic [SLICES-1:0][FRAME_W-1:0] frame_free_value;
  logic [SLICES-1:0] rd_valid;
  logic [SLICES-1:0][LINE_W-1:0] rd_line;
  logic [SLICES-1:0][TAG_W-1:0] rd_tag;
  logic [SLICES-1:0][SET_W-1:0] rd_set;
  logic [SLICES-1:0][FRAME_W-1:0] rd_frame;
  logic [SLICES-1:0] rd_credit;
  logic [SLICES-1:0] line_done;
  logic [SLICES-1:0][LINE_W-1:0] line_done_line;
  logic [SLICES-1:0] commit_req;
  logic [SLICES-1:0][TAG_W-1:0] commit_tag;
  logic [SLICES-1:0][SET_W-1:0] commit_set;
  logic [SLICES-1:0][FRAME_W-1:0] commit_frame;
  logic [SLICES-1:0] commit_ack;
  logic [SLICES-1:0] abort_pulse;
  logic [SLICES-1:0] slice_bist_start;
  logic [SLICES-1:0] slice_bist_busy;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0][3:0] slice_bist_fail;

  // configuration in the core
  logic cfg_count_enable;
  logic cfg_migrate_enable;
  logic [COUNT_W-1:0] cfg_threshold;
  logic [23:0] cfg_decay_interval;
  logic [3:0] cfg_redo_limit;
  logic [15:0] cfg_retire_interval;

  // partitions
  pme_slice u_slice0 (
    .clk_core           (clk_core),
    .core_rst_n         (slice_rst_n[0]),
    .table_clear        (slice_table_clear[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .acc0_valid         (slice_access_valid[0][0]),
    .acc0_set           (lane_set[0]),
    .acc0_tag           (lane_page_tag[0]),
    .acc0_line          (lane_line[0]),
    .acc0_store         (lane_store[0]),
    .acc1_valid         (slice_access_valid[0][1]),
    .acc1_set           (lane_set[1]),
    .acc1_tag           (lane_page_tag[1]),
    .acc1_line          (lane_line[1]),
    .acc1_store         (lane_store[1]),
    .acc_ready          (slice_ready[0]),
    .vrd0_code          (slice_code[0][0]),
    .vrd0_frame         (slice_frame[0][0]),
    .vrd1_code          (slice_code[0][1]),
    .vrd1_frame         (slice_frame[0][1]),
    .cfg_count_enable   (cfg_count_enable),
    .cfg_migrate_enable (cfg_migrate_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_decay_interval (cfg_decay_interval),
    .cfg_redo_limit     (cfg_redo_limit),
    .cfg_retire_interval(cfg_retire_interval),
    .frame_req          (frame_req[0]),
    .frame_grant        (frame_grant[0]),
    .frame_grant_value  (frame_grant_value),
    .frame_free         (frame_free[0]),
    .frame_free_value   (frame_free_value[0]),
    .rd_valid           (rd_valid[0]),
    .rd_line            (rd_line[0]),
    .rd_tag             (rd_tag[0]),
    .rd_set             (rd_set[0]),
    .rd_frame           (rd_frame[0]),
    .rd_credit          (rd_credit[0]),
    .line_done          (line_done[0]),
    .line_done_line     (line_done_line[0]),
    .commit_req         (commit_req[0]),
    .commit_tag         (commit_tag[0]),
    .commit_set         (commit_set[0]),
    .commit_frame       (commit_frame[0]),
    .commit_ack         (commit_ack[0]),
    .abort_pulse        (abort_pulse[0]),
    .bist_start         (slice_bist_start[0]),
    .bist_busy          (slice_bist_busy[0]),
    .bist_done          (slice_bist_done[0]),
    .bist_fail          (slice_bist_fail[0])
  );

  pme_slice u_slice1 (
    .clk_core           (clk_core),
    .core_rst_n         (slice_rst_n[1]),
    .table_clear        (slice_table_clear[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .acc0_valid         (slice_access_valid[1][0]),
    .acc0_set           (lane_set[0]),
    .acc0_tag           (lane_page_tag[0]),
    .acc0_line          (lane_line[0]),
    .acc0_store         (lane_store[0]),
    .acc1_valid         (slice_access_valid[1][1]),
    .acc1_set           (lane_set[1]),
    .acc1_tag           (lane_page_tag[1]),
    .acc1_line          (lane_line[1]),
    .acc1_store         (lane_store[1]),
    .acc_ready          (slice_ready[1]),
    .vrd0_code          (slice_code[1][0]),
    .vrd0_frame         (slice_frame[1][0]),
    .vrd1_code          (slice_code[1][1]),
    .vrd1_frame         (slice_frame[1][1]),
    .cfg_count_enable   (cfg_count_enable),
    .cfg_migrate_enable (cfg_migrate_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_decay_interval (cfg_decay_interval),
    .cfg_redo_limit     (cfg_redo_limit),
    .cfg_retire_interval(cfg_retire_interval),
    .frame_req          (frame_req[1]),
    .frame_grant        (frame_grant[1]),
    .frame_grant_value  (frame_grant_value),
    .frame_free         (frame_free[1]),
    .frame_free_value   (frame_free_value[1]),
    .rd_valid           (rd_valid[1]),
    .rd_line            (rd_line[1]),
    .rd_tag             (rd_tag[1]),
    .rd_set             (rd_set[1]),
    .rd_frame           (rd_frame[1]),
    .rd_credit          (rd_credit[1]),
    .line_done          (line_done[1]),
    .line_done_line     (line_done_line[1]),
    .commit_req         (commit_req[1]),
    .commit_tag         (commit_tag[1]),
    .commit_set         (commit_set[1]),
    .commit_frame       (commit_frame[1]),
    .commit_ack         (commit_ack[1]),
    .abort_pulse        (abort_pulse[1]),
    .bist_start         (slice_bist_start[1]),
    .bist_busy          (slice_bist_busy[1]),
    .bist_done          (slice_bist_done[1]),
    .bist_fail          (slice_bist_fail[1])
  );

  pme_slice u_slice2 (
    .clk_core           (clk_core),
    .core_rst_n         (slice_rst_n[2]),
    .table_clear        (slice_table_clear[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .acc0_valid         (slice_access_valid[2][0]),
    .acc0_set           (lane_set[0]),
    .acc0_tag           (lane_page_tag[0]),
    .acc0_line          (lane_line[0]),
    .acc0_store         (lane_store[0]),
    .acc1_valid         (slice_access_valid[2][1]),
    .acc1_set           (lane_set[1]),
    .acc1_tag           (lane_page_tag[1]),
    .acc1_line          (lane_line[1]),
    .acc1_store         (lane_store[1]),
    .acc_ready          (slice_ready[2]),
    .vrd0_code          (slice_code[2][0]),
    .vrd0_frame         (slice_frame[2][0]),
    .vrd1_code          (slice_code[2][1]),
    .vrd1_frame         (slice_frame[2][1]),
    .cfg_count_enable   (cfg_count_enable),
    .cfg_migrate_enable (cfg_migrate_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_decay_interval (cfg_decay_interval),
    .cfg_redo_limit     (cfg_redo_limit),
    .cfg_retire_interval(cfg_retire_interval),
    .frame_req          (frame_req[2]),
    .frame_grant        (frame_grant[2]),
    .frame_grant_value  (frame_grant_value),
    .frame_free         (frame_free[2]),
    .frame_free_value   (frame_free_value[2]),
    .rd_valid           (rd_valid[2]),
    .rd_line            (rd_line[2]),
    .rd_tag             (rd_tag[2]),
    .rd_set             (rd_set[2]),
    .rd_frame           (rd_frame[2]),
    .rd_credit          (rd_credit[2]),
    .line_done          (line_done[2]),
    .line_done_line     (line_done_line[2]),
    .commit_req         (commit_req[2]),
    .commit_tag         (commit_tag[2]),
    .commit_set         (commit_set[2]),
    .commit_frame       (commit_frame[2]),
    .commit_ack         (commit_ack[2]),
    .abort_pulse        (abort_pulse[2]),
    .bist_start         (slice_bist_start[2]),
    .bist_busy          (slice_bist_busy[2]),
    .bist_done          (slice_bist_done[2]),
    .bist_fail          (slice_bist_fail[2])
  );

  pme_slice u_slice3 (
    .clk_core           (clk_core),
    .core_rst_n         (slice_rst_n[3]),
    .table_clear        (slice_table_clear[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .acc0_valid         (slice_access_valid[3][0]),
    .acc0_set           (lane_set[0]),
    .acc0_tag           (lane_page_tag[0]),
    .acc0_line          (lane_line[0]),
    .acc0_store         (lane_store[0]),
    .acc1_valid         (slice_access_valid[3][1]),
    .acc1_set           (lane_set[1]),
    .acc1_tag           (lane_page_tag[1]),
    .acc1_line          (lane_line[1]),
    .acc1_store         (lane_store[1]),
    .acc_ready          (slice_ready[3]),
    .vrd0_code          (slice_code[3][0]),
    .vrd0_frame         (slice_frame[3][0]),
    .vrd1_code          (slice_code[3][1]),
    .vrd1_frame         (slice_frame[3][1]),
    .cfg_count_enable   (cfg_count_enable),
    .cfg_migrate_enable (cfg_migrate_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_decay_interval (cfg_decay_interval),
    .cfg_redo_limit     (cfg_redo_limit),
    .cfg_retire_interval(cfg_retire_interval),
    .frame_req          (frame_req[3]),
    .frame_grant        (frame_grant[3]),
    .frame_grant_value  (frame_grant_value),
    .frame_free         (frame_free[3]),
    .frame_free_value   (frame_free_value[3]),
    .rd_valid           (rd_valid[3]),
    .rd_line            (rd_line[3]),
    .rd_tag             (rd_tag[3]),
    .rd_set             (rd_set[3]),
    .rd_frame           (rd_frame[3]),
    .rd_credit          (rd_credit[3]),
    .line_done          (line_done[3]),
    .line_done_line     (line_done_line[3]),
    .commit_req         (commit_req[3]),
    .commit_tag         (commit_tag[3]),
    .commit_set         (commit_set[3]),
    .commit_frame       (commit_frame[3]),
    .commit_ack         (commit_ack[3]),
    .abort_pulse        (abort_pulse[3]),
    .bist_start         (slice_bist_start[3]),
    .bist_busy          (slice_bist_busy[3]),
    .bist_done          (slice_bist_done[3]),
    .bist_fail          (slice_bist_fail[3])
  );

  // top chains 16 to 20 are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS] = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:SLICE_CHAINS];

  // verdict path
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][1:0] lane_slice;
  logic [LANES-1:0][REQ_TAG_W-1:0] lane_tag;
  logic access_ready;
  logic counters_clearing;
  logic bist_busy;
  logic [LANES-1:0] verdict_valid;
  logic [LANES-1:0][1:0] verdict_code;
  logic [LANES-1:0][REQ_TAG_W-1:0] verdict_tag;
  logic [LANES-1:0][FRAME_W-1:0] verdict_frame;

  access_distributor u_access_distributor (
    .clk          (clk_core),
    .rst_n        (distributor_rst_n),
    .access_valid ({access1_valid, access0_valid}),
    .access_page  ({access1_page, access0_page}),
    .access_line  ({access1_line, access0_line}),
    .access_store ({access1_store, access0_store}),
    .access_tag   ({access1_tag, access0_tag}),
    .access_ready (access_ready),
    .slice_ready  (slice_ready),
    .hold         (bist_busy),
    .slice_valid  (slice_access_valid),
    .lane_set     (lane_set),
    .lane_page_tag(lane_page_tag),
    .lane_line    (lane_line),
    .lane_store   (lane_store),
    .lane_valid   (lane_valid),
    .lane_slice   (lane_slice),
    .lane_tag     (lane_tag),
    .clearing     (counters_clearing)
  );

  assign access0_ready = access_ready;
  assign access1_ready = access_ready;

  verdict_merge u_verdict_merge (
    .clk          (clk_core),
    .rst_n        (merge_rst_n),
    .lane_valid   (lane_valid),
    .lane_slice   (lane_slice),
    .lane_tag     (lane_tag),
    .slice_code   (slice_code),
    .slice_frame  (slice_frame),
    .verdict_valid(verdict_valid),
    .verdict_code (verdict_code),
    .verdict_tag  (verdict_tag),
    .verdict_frame(verdict_frame)
  );

  assign verdict0_valid = verdict_valid[0];
  assign verdict0_code = verdict_code[0];
  assign verdict0_tag = verdict_tag[0];
  assign verdict0_frame = verdict_frame[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict1_code = verdict_code[1];
  assign verdict1_tag = verdict_tag[1];
  assign verdict1_frame = verdict_frame[1];

  // copy datapath
  logic stage_write;
  logic [1:0] stage_write_slot;
  logic stage_write_beat;
  logic [LINE_W-1:0] stage_write_line;
  logic [BEAT_W-1:0] stage_write_data;
  logic stage_read;
  logic [1:0] stage_read_slot;
  logic stage_read_beat;
  logic [LINE_W-1:0] stage_read_line;
  logic [BEAT_W-1:0] stage_read_data;
  logic draining;
  logic bist_select;
  logic bist_ce;
  logic bist_we;
  logic [LINE_W-1:0] bist_addr;
  logic bist_data;
  logic [2*SLICES-1:0] bist_all_zeros;
  logic [2*SLICES-1:0] bist_all_ones;

  copy_engine u_copy_engine (
    .clk             (clk_core),
    .rst_n           (copy_rst_n),
    .test_enable     (test_enable),
    .rd_valid        (rd_valid),
    .rd_line         (rd_line),
    .rd_tag          (rd_tag),
    .rd_set          (rd_set),
    .rd_frame        (rd_frame),
    .rd_credit       (rd_credit),
    .line_done       (line_done),
    .line_done_line  (line_done_line),
    .link_req_valid  (link_req_valid),
    .link_req_ready  (link_req_ready),
    .link_req_page   (link_req_page),
    .link_req_line   (link_req_line),
    .link_req_tag    (link_req_tag),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_ready  (link_rsp_ready),
    .link_rsp_tag    (link_rsp_tag),
    .link_rsp_beat   (link_rsp_beat),
    .link_rsp_data   (link_rsp_data),
    .local_wr_valid  (local_wr_valid),
    .local_wr_frame  (local_wr_frame),
    .local_wr_line   (local_wr_line),
    .local_wr_beat   (local_wr_beat),
    .local_wr_data   (local_wr_data),
    .local_wr_credit (local_wr_credit),
    .stage_write     (stage_write),
    .stage_write_slot(stage_write_slot),
    .stage_write_beat(stage_write_beat),
    .stage_write_line(stage_write_line),
    .stage_write_data(stage_write_data),
    .stage_read      (stage_read),
    .stage_read_slot (stage_read_slot),
    .stage_read_beat (stage_read_beat),
    .stage_read_line (stage_read_line),
    .stage_read_data (stage_read_data),
    .draining        (draining)
  );

  staging_buffer u_staging_buffer (
    .clk           (clk_core),
    .rst_n         (staging_rst_n),
    .test_enable   (test_enable),
    .write         (stage_write),
    .write_slot    (stage_write_slot),
    .write_beat    (stage_write_beat),
    .write_line    (stage_write_line),
    .write_data    (stage_write_data),
    .read          (stage_read),
    .read_slot     (stage_read_slot),
    .read_beat     (stage_read_beat),
    .read_line     (stage_read_line),
    .read_data     (stage_read_data),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_all_zeros(bist_all_zeros),
    .bist_all_ones (bist_all_ones)
  );

  // commit and frame pool
  logic push_request;
  logic [FRAME_W-1:0] push_frame;
  logic push_done;
  logic push_refused;
  logic [$clog2(POOL_DEPTH + 1)-1:0] pool_count;
  logic [31:0] commit_count;
  logic [31:0] abort_count;
  logic notice_pending;

  commit_control u_commit_control (
    .clk              (clk_core),
    .rst_n            (commit_rst_n),
    .test_enable      (test_enable),
    .frame_req        (frame_req),
    .frame_grant      (frame_grant),
    .frame_grant_value(frame_grant_value),
    .frame_free       (frame_free),
    .frame_free_value (frame_free_value),
    .commit_req       (commit_req),
    .commit_tag       (commit_tag),
    .commit_set       (commit_set),
    .commit_frame     (commit_frame),
    .commit_ack       (commit_ack),
    .abort_pulse      (abort_pulse),
    .remap_valid      (remap_valid),
    .remap_ready      (remap_ready),
    .remap_page       (remap_page),
    .remap_frame      (remap_frame),
    .push_request     (push_request),
    .push_frame       (push_frame),
    .push_done        (push_done),
    .push_refused     (push_refused),
    .pool_count       (pool_count),
    .commit_count     (commit_count),
    .abort_count      (abort_count),
    .notice_pending   (notice_pending)
  );

  // memory bist
  logic bist_register_start;
  logic bist_done;
  logic bist_fail;
  logic [4*SLICES+2*SLICES-1:0] bist_fail_map;
  logic staging_bist_start;
  logic staging_bist_busy;
  logic staging_bist_done;
  logic [2*SLICES-1:0] staging_bist_fail;

  mbist_control u_mbist_control (
    .clk           (clk_core),
    .rst_n         (bist_rst_n),
    .start_pin     (mbist_start),
    .start_register(bist_register_start),
    .slice_start   (slice_bist_start),
    .slice_busy    (slice_bist_busy),
    .slice_done    (slice_bist_done),
    .slice_fail    (slice_bist_fail),
    .staging_start (staging_bist_start),
    .staging_busy  (staging_bist_busy),
    .staging_done  (staging_bist_done),
    .staging_fail  (staging_bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_map      (bist_fail_map)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  mbist_staging u_mbist_staging (
    .clk           (clk_core),
    .rst_n         (bist_rst_n),
    .start         (staging_bist_start),
    .busy          (staging_bist_busy),
    .done          (staging_bist_done),
    .fail          (staging_bist_fail),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .read_all_zeros(bist_all_zeros),
    .read_all_ones (bist_all_ones)
  );

  // register file and its crossing
  logic config_request;
  logic [1:0] config_ctrl;
  logic [COUNT_W-1:0] config_threshold;
  logic [23:0] config_decay_interval;
  logic [3:0] config_redo_limit;
  logic [15:0] config_retire_interval;
  logic config_acknowledge;
  logic access_request;
  logic access_write;
  logic [3:0] access_index;
  logic [FRAME_W-1:0] access_data;
  logic access_acknowledge;
  logic [31:0] response_data;
  logic response_error;

  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .rst_n                 (apb_rst_n),
    .test_enable           (test_enable),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .config_request        (config_request),
    .config_ctrl           (config_ctrl),
    .config_threshold      (config_threshold),
    .config_decay_interval (config_decay_interval),
    .config_redo_limit     (config_redo_limit),
    .config_retire_interval(config_retire_interval),
    .config_acknowledge    (config_acknowledge),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_data           (access_data),
    .access_acknowledge    (access_acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .core_in_reset         (core_in_reset),
    .counters_clearing     (counters_clearing),
    .draining              (draining),
    .notice_pending        (notice_pending)
  );

  core_registers u_core_registers (
    .clk                   (clk_core),
    .rst_n                 (registers_rst_n),
    .test_enable           (test_enable),
    .config_request        (config_request),
    .config_ctrl           (config_ctrl),
    .config_threshold      (config_threshold),
    .config_decay_interval (config_decay_interval),
    .config_redo_limit     (config_redo_limit),
    .config_retire_interval(config_retire_interval),
    .config_acknowledge    (config_acknowledge),
    .cfg_count_enable      (cfg_count_enable),
    .cfg_migrate_enable    (cfg_migrate_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_decay_interval    (cfg_decay_interval),
    .cfg_redo_limit        (cfg_redo_limit),
    .cfg_retire_interval   (cfg_retire_interval),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_data           (access_data),
    .access_acknowledge    (access_acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .push_request          (push_request),
    .push_frame            (push_frame),
    .push_done             (push_done),
    .push_refused          (push_refused),
    .pool_count            (pool_count),
    .commit_count          (commit_count),
    .abort_count           (abort_count),
    .bist_start            (bist_register_start),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_fail_map         (bist_fail_map)
  );

endmodule
