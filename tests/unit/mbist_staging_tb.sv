module mbist_staging_tb;
  import pme_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic busy;
  logic done;
  logic [2*SLICES-1:0] fail;
  logic bist_select;
  logic bist_ce;
  logic bist_we;
  logic [LINE_W-1:0] bist_addr;
  logic bist_data;
  logic [2*SLICES-1:0] all_zeros;
  logic [2*SLICES-1:0] all_ones;
  logic [BEAT_W-1:0] read_data;
  logic [2*SLICES-1:0] expected_fail;
  int cycles;

  always #1 clk = ~clk;

  mbist_staging u_mbist_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .read_all_zeros(all_zeros),
    .read_all_ones (all_ones)
  );

  // the functional side stays busy to show that the bist select cuts it off
  staging_buffer u_staging_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .write         (1'b1),
    .write_slot    (2'd1),
    .write_beat    (1'b0),
    .write_line    (6'd5),
    .write_data    ('1),
    .read          (1'b1),
    .read_slot     (2'd2),
    .read_beat     (1'b1),
    .read_line     (6'd7),
    .read_data     (read_data),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_all_zeros(all_zeros),
    .bist_all_ones (all_ones)
  );

  initial begin
    // +sram_stuck=g_macro[K] names the macro with a stuck bit
    expected_fail = '0;
    for (int macro = 0; macro < 2 * SLICES; macro++) begin
      string name;
      if ($value$plusargs("sram_stuck=%s", name) && name == $sformatf("g_macro[%0d]", macro)) begin
        expected_fail[macro] = 1'b1;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    $display("march c- on %0d macros took %0d cycles, fail %b", 2 * SLICES, cycles, fail);
    if (done && !busy && !bist_select && fail === expected_fail) begin
      $display("mbist_staging_tb: 1 passed, 0 failed");
    end else begin
      $error("done %b busy %b fail %b, expected fail %b", done, busy, fail, expected_fail);
      $display("mbist_staging_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
