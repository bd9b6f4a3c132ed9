module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so that gated registers see their synchronous reset
  logic open_enable;

  assign open_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
