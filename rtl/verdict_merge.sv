module verdict_merge
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][1:0] lane_slice,
  input  logic [LANES-1:0][REQ_TAG_W-1:0] lane_tag,

  input  logic [SLICES-1:0][LANES-1:0][1:0] slice_code,
  input  logic [SLICES-1:0][LANES-1:0][FRAME_W-1:0] slice_frame,

  output logic [LANES-1:0] verdict_valid,
  output logic [LANES-1:0][1:0] verdict_code,
  output logic [LANES-1:0][REQ_TAG_W-1:0] verdict_tag,
  output logic [LANES-1:0][FRAME_W-1:0] verdict_frame
);

  // edges 2 to 4 while the slices look the access up
  localparam int CARRY_STAGES = 3;

  logic [CARRY_STAGES-1:0][LANES-1:0] carry_valid;
  logic [CARRY_STAGES-1:0][LANES-1:0][1:0] carry_slice;
  logic [CARRY_STAGES-1:0][LANES-1:0][REQ_TAG_W-1:0] carry_tag;

  logic [LANES-1:0] merge_valid;
  logic [LANES-1:0][1:0] merge_code;
  logic [LANES-1:0][REQ_TAG_W-1:0] merge_tag;
  logic [LANES-1:0][FRAME_W-1:0] merge_frame;

  logic [LANES-1:0] last_valid;
  logic [LANES-1:0][1:0] last_slice;
  logic [LANES-1:0][REQ_TAG_W-1:0] last_tag;

  assign last_valid = carry_valid[CARRY_STAGES-1];
  assign last_slice = carry_slice[CARRY_STAGES-1];
  assign last_tag = carry_tag[CARRY_STAGES-1];

  // lane, slice and tag beside the slice pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[CARRY_STAGES-2:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    carry_slice <= {carry_slice[CARRY_STAGES-2:0], lane_slice};
    carry_tag <= {carry_tag[CARRY_STAGES-2:0], lane_tag};
  end

  // edge 5 lane merge
  // payloads are zero without a verdict, so they need no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_valid[lane]) begin
        merge_code[lane] <= slice_code[last_slice[lane]][lane];
        merge_tag[lane] <= last_tag[lane];
        merge_frame[lane] <= slice_frame[last_slice[lane]][lane];
      end else begin
        merge_code[lane] <= '0;
        merge_tag[lane] <= '0;
        merge_frame[lane] <= '0;
      end
    end
  end

  // edge 6 verdict output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_code <= merge_code;
    verdict_tag <= merge_tag;
    verdict_frame <= merge_frame;
  end

endmodule
