module mbist_control
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start_pin,
  input  logic start_register,

  output logic [SLICES-1:0] slice_start,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_done,
  input  logic [SLICES-1:0][3:0] slice_fail,

  output logic staging_start,
  input  logic staging_busy,
  input  logic staging_done,
  input  logic [2*SLICES-1:0] staging_fail,

  output logic busy,
  output logic done,
  output logic fail,
  output logic [4*SLICES+2*SLICES-1:0] fail_map
);

  // the slices and the staging bist see a start a few cycles late, and their old
  // done is ignored until then
  localparam int SETTLE_CYCLES = 7;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  // start pin
  // a pin already high when the reset ends gives no rising edge
  logic pin_sync;
  logic pin_previous;
  logic start_event;

  sync_2ff #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_pin),
    .q    (pin_sync)
  );

  assign start_event = ((pin_sync & ~pin_previous) | start_register) & ~busy;

  // slice status
  logic [SLICES-1:0] slice_busy_q;
  logic [SLICES-1:0] slice_done_q;
  logic [SLICES-1:0][3:0] slice_fail_q;
  logic [SETTLE_W-1:0] settle_count;
  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy_q <= '0;
      slice_done_q <= '0;
      slice_fail_q <= '0;
    end else begin
      slice_busy_q <= slice_busy;
      slice_done_q <= slice_done;
      slice_fail_q <= slice_fail;
    end
  end

  assign finish = busy & (settle_count == '0) & (&slice_done_q) & ~(|slice_busy_q)
                & staging_done & ~staging_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_previous <= 1'b1;
      slice_start <= '0;
      staging_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      settle_count <= '0;
    end else begin
      pin_previous <= pin_sync;
      slice_start <= {SLICES{start_event}};
      staging_start <= start_event;
      if (start_event) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        settle_count <= SETTLE_W'(SETTLE_CYCLES);
      end else if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= (|slice_fail_q) | (|staging_fail);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
    end
  end

  assign fail_map = {staging_fail, slice_fail_q};

endmodule
