module staging_buffer
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic write,
  input  logic [1:0] write_slot,
  input  logic write_beat,
  input  logic [LINE_W-1:0] write_line,
  input  logic [BEAT_W-1:0] write_data,

  input  logic read,
  input  logic [1:0] read_slot,
  input  logic read_beat,
  input  logic [LINE_W-1:0] read_line,
  output logic [BEAT_W-1:0] read_data,

  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [LINE_W-1:0] bist_addr,
  input  logic bist_data,
  output logic [2*SLICES-1:0] bist_all_zeros,
  output logic [2*SLICES-1:0] bist_all_ones
);

  // macro 2s holds beat 0 and macro 2s+1 beat 1 of slot s, and macros 0 to 3 form
  // the north band and 4 to 7 the south band
  localparam int MACROS = 2 * SLICES;
  localparam int BAND_MACROS = MACROS / 2;

  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [MACROS-1:0] func_ce;
  logic [MACROS-1:0] func_we;
  logic [MACROS-1:0][LINE_W-1:0] func_addr;
  logic [MACROS-1:0][BEAT_W-1:0] rd_data;
  logic [1:0] band_write;
  logic [1:0] band_write_clk;
  logic [1:0][BEAT_W-1:0] band_wd;
  logic [BEAT_W-1:0] wd_next;

  logic read_macro_valid;
  logic [2:0] read_macro_index;
  logic read_output_valid;
  logic [2:0] read_output_index;
  logic read_band;
  logic north_enable;
  logic south_enable;
  logic north_clk;
  logic south_clk;
  logic [BEAT_W-1:0] north_data;
  logic [BEAT_W-1:0] south_data;

  assign write_index = {write_slot, write_beat};
  assign read_index = {read_slot, read_beat};

  // macro selects
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      func_we[macro] = write & (write_index == 3'(macro));
      func_ce[macro] = func_we[macro] | (read & (read_index == 3'(macro)));
      func_addr[macro] = func_we[macro] ? write_line : read_line;
    end
  end

  // write data, one register per band
  // a band writes one macro a cycle, and the bist writes the same solid background to all
  assign wd_next = bist_select ? {BEAT_W{bist_data}} : write_data;

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic [BEAT_W-1:0] wd_q;

    assign band_write[band] = bist_select ? bist_we : (write & (write_slot[1] == 1'(band)));

    clock_gate u_wd_gate (
      .clk        (clk),
      .enable     (band_write[band]),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (band_write_clk[band])
    );

    always_ff @(posedge band_write_clk[band]) begin
      wd_q <= wd_next;
    end

    assign band_wd[band] = wd_q;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    staging_sram u_staging_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .func_ce       (func_ce[macro]),
      .func_we       (func_we[macro]),
      .func_addr     (func_addr[macro]),
      .bist_select   (bist_select),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .wd            (band_wd[macro / BAND_MACROS]),
      .rd_data       (rd_data[macro]),
      .read_all_zeros(bist_all_zeros[macro]),
      .read_all_ones (bist_all_ones[macro])
    );
  end

  // read select beside the macro input registers and the macro itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro_valid <= 1'b0;
      read_output_valid <= 1'b0;
    end else begin
      read_macro_valid <= read;
      read_output_valid <= read_macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_index <= read_index;
    read_output_index <= read_macro_index;
    read_band <= read_output_index[2];
  end

  // band read registers next to each staging group
  assign north_enable = read_output_valid & ~read_output_index[2];
  assign south_enable = read_output_valid & read_output_index[2];

  clock_gate u_north_gate (
    .clk        (clk),
    .enable     (north_enable),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (north_clk)
  );

  clock_gate u_south_gate (
    .clk        (clk),
    .enable     (south_enable),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data <= rd_data[read_output_index[1:0]];
  end

  always_ff @(posedge south_clk) begin
    south_data <= rd_data[BAND_MACROS + 32'(read_output_index[1:0])];
  end

  assign read_data = read_band ? south_data : north_data;

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(write && read && write_index == read_index));

endmodule
