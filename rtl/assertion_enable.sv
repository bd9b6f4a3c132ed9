module assertion_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // checks start after a reset of 16 cycles, which no random power-up state of the reset
  // pipeline can give before the real reset arrives; nothing but assertions reads this
  bit reset_seen = 1'b0;
  logic [4:0] reset_length = '0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_length != 5'd16) begin
        reset_length <= reset_length + 5'd1;
      end
    end else begin
      reset_length <= '0;
    end
    if (rst_n === 1'b0 && reset_length == 5'd16) begin
      reset_seen <= 1'b1;
    end
  end

  assign enable = reset_seen;

endmodule
