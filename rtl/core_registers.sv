module core_registers
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic config_request,
  input  logic [1:0] config_ctrl,
  input  logic [COUNT_W-1:0] config_threshold,
  input  logic [23:0] config_decay_interval,
  input  logic [3:0] config_redo_limit,
  input  logic [15:0] config_retire_interval,
  output logic config_acknowledge,

  output logic cfg_count_enable,
  output logic cfg_migrate_enable,
  output logic [COUNT_W-1:0] cfg_threshold,
  output logic [23:0] cfg_decay_interval,
  output logic [3:0] cfg_redo_limit,
  output logic [15:0] cfg_retire_interval,

  input  logic access_request,
  input  logic access_write,
  input  logic [3:0] access_index,
  input  logic [FRAME_W-1:0] access_data,
  output logic access_acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  output logic push_request,
  output logic [FRAME_W-1:0] push_frame,
  input  logic push_done,
  input  logic push_refused,
  input  logic [$clog2(POOL_DEPTH + 1)-1:0] pool_count,
  input  logic [31:0] commit_count,
  input  logic [31:0] abort_count,

  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [4*SLICES+2*SLICES-1:0] bist_fail_map
);

  localparam logic [3:0] INDEX_FRAME_PUSH = 4'd5;
  localparam logic [3:0] INDEX_POOL_COUNT = 4'd6;
  localparam logic [3:0] INDEX_COMMIT_COUNT = 4'd7;
  localparam logic [3:0] INDEX_ABORT_COUNT = 4'd8;
  localparam logic [3:0] INDEX_BIST_CTRL = 4'd9;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'd10;
  localparam int POOL_COUNT_W = $clog2(POOL_DEPTH + 1);

  // requests from the pclk side
  // no reset, so that the first value seen after a core reset is the real request level
  logic config_request_sync;
  logic access_request_sync;

  sync_2ff u_config_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (config_request),
    .q    (config_request_sync)
  );

  sync_2ff u_access_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (access_request),
    .q    (access_request_sync)
  );

  // configuration copies
  logic config_capture;
  logic config_clk;

  assign config_capture = config_request_sync & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (config_capture) begin
      config_acknowledge <= 1'b1;
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_capture),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_count_enable <= 1'b1;
      cfg_migrate_enable <= 1'b1;
      cfg_threshold <= COUNT_W'(64);
      cfg_decay_interval <= 24'd65536;
      cfg_redo_limit <= 4'd4;
      cfg_retire_interval <= 16'd64;
    end else begin
      cfg_count_enable <= config_ctrl[0];
      cfg_migrate_enable <= config_ctrl[1];
      cfg_threshold <= config_threshold;
      cfg_decay_interval <= config_decay_interval;
      cfg_redo_limit <= config_redo_limit;
      cfg_retire_interval <= config_retire_interval;
    end
  end

  // core-side registers
  // the minimum core reset is long enough for the apb side to see it and drop its
  // request, so no request from before a reset is served after it
  logic access_start;
  logic waiting_push;
  logic respond;
  logic [31:0] respond_data;
  logic respond_error;
  logic [31:0] read_data;

  assign access_start = access_request_sync & ~access_acknowledge & ~waiting_push;

  always_comb begin
    case (access_index)
      INDEX_POOL_COUNT: read_data = {{(32 - POOL_COUNT_W){1'b0}}, pool_count};
      INDEX_COMMIT_COUNT: read_data = commit_count;
      INDEX_ABORT_COUNT: read_data = abort_count;
      INDEX_BIST_CTRL: read_data = {21'd0, bist_fail, bist_done, bist_busy, 8'd0};
      INDEX_BIST_FAIL: read_data = {8'd0, bist_fail_map};
      default: read_data = '0;
    endcase
  end

  always_comb begin
    respond = 1'b0;
    respond_data = '0;
    respond_error = 1'b0;
    if (waiting_push && push_done) begin
      respond = 1'b1;
      respond_error = push_refused;
    end else if (access_start) begin
      if (!access_write) begin
        respond = 1'b1;
        respond_data = read_data;
      end else if (access_index == INDEX_BIST_CTRL) begin
        respond = 1'b1;
      end else if (access_index != INDEX_FRAME_PUSH) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
      waiting_push <= 1'b0;
      push_request <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (respond) begin
        access_acknowledge <= 1'b1;
      end else if (!access_request_sync) begin
        access_acknowledge <= 1'b0;
      end
      if (access_start && access_write && access_index == INDEX_FRAME_PUSH) begin
        waiting_push <= 1'b1;
        push_request <= 1'b1;
      end else if (push_done) begin
        waiting_push <= 1'b0;
        push_request <= 1'b0;
      end
      bist_start <= access_start & access_write & (access_index == INDEX_BIST_CTRL) & access_data[0];
    end
  end

  // the response has neither reset nor clock gate, so that a core reset never changes
  // it while the apb side may sample it
  always_ff @(posedge clk) begin
    if (rst_n && respond) begin
      response_data <= respond_data;
      response_error <= respond_error;
    end
    if (rst_n && access_start) begin
      push_frame <= access_data;
    end
  end

endmodule
