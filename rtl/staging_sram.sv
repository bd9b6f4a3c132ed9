module staging_sram
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic func_ce,
  input  logic func_we,
  input  logic [LINE_W-1:0] func_addr,

  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [LINE_W-1:0] bist_addr,

  input  logic [BEAT_W-1:0] wd,

  output logic [BEAT_W-1:0] rd_data,
  output logic read_all_zeros,
  output logic read_all_ones
);

  logic ce_next;
  logic we_next;
  logic [LINE_W-1:0] addr_next;

  logic ce_q;
  logic we_q;
  logic [LINE_W-1:0] addr_q;

  // bist multiplexers
  // the write data comes registered, with its own multiplexer, from the register that
  // the four macros of a band share
  assign ce_next = bist_select ? bist_ce : func_ce;
  assign we_next = bist_select ? bist_we : func_we;
  assign addr_next = bist_select ? bist_addr : func_addr;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  fakeram7_64x256 u_sram (
    .rd_out (rd_data),
    .addr_in(addr_q),
    .we_in  (we_q),
    .wd_in  (wd),
    .clk    (clk),
    .ce_in  (ce_q)
  );

  // bist compare against a solid background
  assign read_all_zeros = ~|rd_data;
  assign read_all_ones = &rd_data;

endmodule
