module access_distributor
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] access_valid,
  input  logic [LANES-1:0][PAGE_W-1:0] access_page,
  input  logic [LANES-1:0][LINE_W-1:0] access_line,
  input  logic [LANES-1:0] access_store,
  input  logic [LANES-1:0][REQ_TAG_W-1:0] access_tag,
  output logic access_ready,

  input  logic [SLICES-1:0] slice_ready,
  input  logic hold,

  output logic [SLICES-1:0][LANES-1:0] slice_valid,
  output logic [LANES-1:0][SET_W-1:0] lane_set,
  output logic [LANES-1:0][TAG_W-1:0] lane_page_tag,
  output logic [LANES-1:0][LINE_W-1:0] lane_line,
  output logic [LANES-1:0] lane_store,

  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][1:0] lane_slice,
  output logic [LANES-1:0][REQ_TAG_W-1:0] lane_tag,

  output logic clearing
);

  localparam int INDEX_W = SET_W + 2;

  logic ready_q;
  logic [LANES-1:0] input_valid;
  logic [LANES-1:0][PAGE_W-1:0] input_page;
  logic [LANES-1:0][LINE_W-1:0] input_line;
  logic [LANES-1:0] input_store;
  logic [LANES-1:0][REQ_TAG_W-1:0] input_tag;
  logic [LANES-1:0][INDEX_W-1:0] hash;

  // edge 0 input registers at the west channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid <= '0;
    end else begin
      ready_q <= (&slice_ready) & ~hold;
      input_valid <= access_valid & {LANES{ready_q}};
    end
  end

  always_ff @(posedge clk) begin
    input_page <= access_page;
    input_line <= access_line;
    input_store <= access_store;
    input_tag <= access_tag;
  end

  // ready falls with the reset itself, not an edge after it, so that no record is taken into
  // registers that this edge clears
  assign access_ready = ready_q & rst_n;

  // page hash
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hash[lane] = input_page[lane][INDEX_W-1:0]
                 ^ input_page[lane][2*INDEX_W-1:INDEX_W]
                 ^ input_page[lane][PAGE_W-1:2*INDEX_W];
    end
  end

  // edge 1 hash and slice select, broadcast to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      lane_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slice_valid[slice][lane] <= input_valid[lane] & (hash[lane][INDEX_W-1:SET_W] == 2'(slice));
        end
      end
      lane_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_set[lane] <= hash[lane][SET_W-1:0];
      lane_page_tag[lane] <= input_page[lane][PAGE_W-1:PAGE_W-TAG_W];
      lane_slice[lane] <= hash[lane][INDEX_W-1:SET_W];
    end
    lane_line <= input_line;
    lane_store <= input_store;
    lane_tag <= input_tag;
  end

  // counter clearing after a core reset ends when every slice is first ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (&slice_ready) begin
      clearing <= 1'b0;
    end
  end

endmodule
