module mbist_slice
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [3:0][63:0] read_data,
  output logic busy,
  output logic done,
  output logic [3:0] fail,
  output logic bist_select,
  output logic bist_ce,
  output logic bist_we,
  output logic [COUNTER_ADDR_W-1:0] bist_addr,
  output logic bist_data
);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int LAST_ELEMENT = 5;

  logic settling;
  logic [2:0] settle_count;
  logic running;
  logic draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic [COUNTER_ADDR_W-1:0] addr;
  logic second_op;
  logic descending;
  logic write_op;
  logic write_value;
  logic read_value;
  logic last_op_of_addr;
  logic last_addr;
  logic check_issued;
  logic expect_issued;
  logic check;
  logic expected;

  // element and op decode
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write_op = (element == 3'd0) | (second_op & (element != 3'(LAST_ELEMENT)));
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_op_of_addr = (element == 3'd0) | (element == 3'(LAST_ELEMENT)) | second_op;
  assign last_addr = descending ? (addr == '0) : (addr == '1);

  // the counter banks stop selecting ops when busy rises; the wait lets their last
  // write land before the SRAMs are taken over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      settling <= 1'b0;
      settle_count <= '0;
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      element <= '0;
      addr <= '0;
      second_op <= 1'b0;
      bist_select <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      settling <= 1'b1;
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 1'b1;
      if (settle_count == '1) begin
        settling <= 1'b0;
        running <= 1'b1;
        bist_select <= 1'b1;
        element <= '0;
        addr <= '0;
        second_op <= 1'b0;
      end
    end else if (running) begin
      if (!last_op_of_addr) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_addr) begin
          addr <= descending ? addr - 1'b1 : addr + 1'b1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          element <= element + 1'b1;
          addr <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 2'd2) begin
        draining <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
        bist_select <= 1'b0;
      end
    end
  end

  // SRAM port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      check_issued <= 1'b0;
      check <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running & write_op;
      check_issued <= running & ~write_op;
      check <= check_issued;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= addr;
    bist_data <= write_value;
    expect_issued <= read_value;
    expected <= expect_issued;
  end

  // compare, one fail bit per SRAM
  for (genvar k = 0; k < 4; k++) begin : g_compare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail[k] <= 1'b0;
      end else if (start && !busy) begin
        fail[k] <= 1'b0;
      end else if (check && (read_data[k] != {64{expected}})) begin
        fail[k] <= 1'b1;
      end
    end
  end

endmodule
