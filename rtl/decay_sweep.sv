module decay_sweep
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [23:0] interval,
  input  logic [1:0] taken,
  output logic [1:0] active,
  output logic [1:0][COUNTER_ADDR_W-1:0] addr
);

  logic [23:0] elapsed;
  logic start;

  // interval timer, 0 stops decay
  assign start = (interval != '0) & (elapsed >= interval);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 24'd1;
    end else if (start || interval == '0) begin
      elapsed <= 24'd1;
    end else begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // each bank walks its 256 sets on its own; a start during a sweep is dropped
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[b] <= 1'b0;
        addr[b] <= '0;
      end else if (start && active == 2'b00) begin
        active[b] <= 1'b1;
        addr[b] <= '0;
      end else if (taken[b]) begin
        active[b] <= (addr[b] != '1);
        addr[b] <= addr[b] + 1'b1;
      end
    end
  end

endmodule
