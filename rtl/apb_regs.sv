module apb_regs
  import pme_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic config_request,
  output logic [1:0] config_ctrl,
  output logic [COUNT_W-1:0] config_threshold,
  output logic [23:0] config_decay_interval,
  output logic [3:0] config_redo_limit,
  output logic [15:0] config_retire_interval,
  input  logic config_acknowledge,

  output logic access_request,
  output logic access_write,
  output logic [3:0] access_index,
  output logic [FRAME_W-1:0] access_data,
  input  logic access_acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error,

  input  logic core_in_reset,
  input  logic counters_clearing,
  input  logic draining,
  input  logic notice_pending
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_THRESHOLD = 4'd1;
  localparam logic [3:0] INDEX_DECAY_INTERVAL = 4'd2;
  localparam logic [3:0] INDEX_REDO_LIMIT = 4'd3;
  localparam logic [3:0] INDEX_RETIRE_INTERVAL = 4'd4;
  localparam logic [3:0] INDEX_POOL_COUNT = 4'd6;
  localparam logic [3:0] INDEX_COMMIT_COUNT = 4'd7;
  localparam logic [3:0] INDEX_ABORT_COUNT = 4'd8;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'd10;
  localparam logic [3:0] INDEX_STATUS = 4'd11;
  localparam int LOCAL_REGISTERS = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_IDLE,
    STATE_WAIT_ACK
  } state_t;

  // core status and acknowledges
  // these synchronizers have no reset, so that right after an apb reset they already
  // show the core's true state
  logic config_acknowledge_sync;
  logic access_acknowledge_sync;
  logic core_reset_sync;
  logic clearing_sync;
  logic draining_sync;
  logic notice_sync;

  sync_2ff u_config_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  sync_2ff u_access_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (access_acknowledge),
    .q    (access_acknowledge_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_in_reset),
    .q    (core_reset_sync)
  );

  sync_2ff u_clearing_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (counters_clearing),
    .q    (clearing_sync)
  );

  sync_2ff u_draining_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (draining),
    .q    (draining_sync)
  );

  sync_2ff u_notice_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (notice_pending),
    .q    (notice_sync)
  );

  // address decode
  logic [3:0] index;
  logic mapped;
  logic local_register;
  logic read_only;
  logic access_phase;

  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[1:0] == 2'b00) && (apb_paddr[7:6] == 2'b00) && (index <= INDEX_STATUS);
  assign local_register = (index < 4'(LOCAL_REGISTERS)) || (index == INDEX_STATUS);
  assign read_only = (index == INDEX_POOL_COUNT) || (index == INDEX_COMMIT_COUNT)
                  || (index == INDEX_ABORT_COUNT) || (index == INDEX_BIST_FAIL)
                  || (index == INDEX_STATUS);
  assign access_phase = apb_psel & apb_penable;

  // local registers
  logic [1:0] ctrl;
  logic [COUNT_W-1:0] threshold;
  logic [23:0] decay_interval;
  logic [3:0] redo_limit;
  logic [15:0] retire_interval;
  logic [LOCAL_REGISTERS-1:0] register_write;
  logic [LOCAL_REGISTERS-1:0] register_clk;
  logic local_write;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;

  assign local_write = access_phase & pready_q & ~pslverr_q & apb_pwrite & local_register;

  always_comb begin
    for (int register = 0; register < LOCAL_REGISTERS; register++) begin
      register_write[register] = local_write & (index == 4'(register));
    end
  end

  for (genvar register = 0; register < LOCAL_REGISTERS; register++) begin : g_register_gate
    clock_gate u_register_gate (
      .clk        (pclk),
      .enable     (register_write[register]),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (register_clk[register])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
    end else begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (!rst_n) begin
      threshold <= COUNT_W'(64);
    end else begin
      threshold <= apb_pwdata[COUNT_W-1:0];
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (!rst_n) begin
      decay_interval <= 24'd65536;
    end else begin
      decay_interval <= apb_pwdata[23:0];
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (!rst_n) begin
      redo_limit <= 4'd4;
    end else begin
      redo_limit <= apb_pwdata[3:0];
    end
  end

  always_ff @(posedge register_clk[4]) begin
    if (!rst_n) begin
      retire_interval <= 16'd64;
    end else begin
      retire_interval <= apb_pwdata[15:0];
    end
  end

  // configuration crossing, four-phase
  // the bus is loaded only while the handshake is idle and has neither reset nor clock
  // gate, so a reset of either domain never changes it while the core may sample it
  logic config_dirty;
  logic config_send;
  logic core_reset_previous;

  assign config_send = rst_n & config_dirty & ~config_request & ~config_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
      core_reset_previous <= 1'b1;
    end else begin
      core_reset_previous <= core_reset_sync;
      config_dirty <= (config_dirty & ~config_send) | (|register_write)
                    | (core_reset_previous & ~core_reset_sync);
      if (config_send) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_send) begin
      config_ctrl <= ctrl;
      config_threshold <= threshold;
      config_decay_interval <= decay_interval;
      config_redo_limit <= redo_limit;
      config_retire_interval <= retire_interval;
    end
  end

  // transfers and the core-side register crossing, four-phase
  state_t state;
  logic [31:0] local_read_data;
  logic transfer_start;
  logic access_start;

  always_comb begin
    case (index)
      INDEX_CTRL: local_read_data = {30'd0, ctrl};
      INDEX_THRESHOLD: local_read_data = {{(32 - COUNT_W){1'b0}}, threshold};
      INDEX_DECAY_INTERVAL: local_read_data = {8'd0, decay_interval};
      INDEX_REDO_LIMIT: local_read_data = {28'd0, redo_limit};
      INDEX_RETIRE_INTERVAL: local_read_data = {16'd0, retire_interval};
      default: local_read_data = {28'd0, notice_sync, draining_sync, clearing_sync, core_reset_sync};
    endcase
  end

  // a transfer is also taken up in its access phase, because its setup phase may have come
  // while this logic was still in reset, in the cycles after presetn rises
  assign transfer_start = (state == STATE_IDLE) & apb_psel & ~pready_q;

  assign access_start = (state == STATE_WAIT_IDLE) & ~core_reset_sync
                      & ~access_request & ~access_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      access_request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      if (access_phase && pready_q) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q <= '0;
      end
      case (state)
        STATE_IDLE: begin
          if (transfer_start) begin
            if (!mapped || (apb_pwrite && read_only)) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
            end else if (local_register) begin
              pready_q <= 1'b1;
              prdata_q <= apb_pwrite ? '0 : local_read_data;
            end else begin
              state <= STATE_WAIT_IDLE;
            end
          end
        end
        STATE_WAIT_IDLE: begin
          if (core_reset_sync) begin
            state <= STATE_IDLE;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (access_start) begin
            state <= STATE_WAIT_ACK;
            access_request <= 1'b1;
          end
        end
        default: begin
          if (core_reset_sync) begin
            state <= STATE_IDLE;
            access_request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (access_acknowledge_sync) begin
            state <= STATE_IDLE;
            access_request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= response_error;
            prdata_q <= response_data;
          end
        end
      endcase
    end
  end

  // request fields for the core, held until the next request
  always_ff @(posedge pclk) begin
    if (access_start) begin
      access_write <= apb_pwrite;
      access_index <= index;
      access_data <= apb_pwdata[FRAME_W-1:0];
    end
  end

  logic unused_pwdata;

  assign unused_pwdata = ^apb_pwdata[31:FRAME_W];

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
