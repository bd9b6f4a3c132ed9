module mbist_staging
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic busy,
  output logic done,
  output logic [2*SLICES-1:0] fail,

  output logic bist_select,
  output logic bist_ce,
  output logic bist_we,
  output logic [LINE_W-1:0] bist_addr,
  output logic bist_data,
  input  logic [2*SLICES-1:0] read_all_zeros,
  input  logic [2*SLICES-1:0] read_all_ones
);

  localparam int MACROS = 2 * SLICES;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // macro input register, macro read, compare
  localparam int CHECK_STAGES = 3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH
  } state_t;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  state_t state;
  logic [2:0] element;
  logic [LINE_W-1:0] address;
  logic second;
  logic [1:0] flush_count;

  logic has_read;
  logic has_write;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_write;
  logic address_done;
  logic element_done;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = ~element[0];
  assign write_value = element[0];
  assign op_read = has_read & (~has_write | ~second);
  assign op_write = has_write & (~has_read | second);
  assign address_done = ~(has_read & has_write) | second;
  assign element_done = descending ? (address == '0) : (address == '1);

  logic [CHECK_STAGES-1:0] check_valid;
  logic [CHECK_STAGES-1:0] check_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      flush_count <= '0;
      bist_select <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      check_valid <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      check_valid <= {check_valid[CHECK_STAGES-2:0], (state == STATE_RUN) & op_read};
      bist_ce <= state == STATE_RUN;
      bist_we <= (state == STATE_RUN) & op_write;

      for (int macro = 0; macro < MACROS; macro++) begin
        if (check_valid[CHECK_STAGES-1]
            && (check_value[CHECK_STAGES-1] ? !read_all_ones[macro] : !read_all_zeros[macro])) begin
          fail[macro] <= 1'b1;
        end
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            bist_select <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end
        STATE_RUN: begin
          if (!address_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= STATE_FLUSH;
              flush_count <= 2'(CHECK_STAGES - 1);
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
            end
          end
        end
        default: begin
          if (flush_count == '0) begin
            state <= STATE_IDLE;
            bist_select <= 1'b0;
            done <= 1'b1;
          end else begin
            flush_count <= flush_count - 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= write_value;
    check_value <= {check_value[CHECK_STAGES-2:0], read_value};
  end

  assign busy = state != STATE_IDLE;

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  // the flush holds done and the wrappers' select for three cycles, until the last compare has
  // set its fail bit, and the counter srams end the run so late that no port shows it
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !$rose(done) || ($past(state, CHECK_STAGES) == STATE_FLUSH && $past(state, CHECK_STAGES + 1) == STATE_RUN));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !done || check_valid == '0);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) bist_select || check_valid == '0);

endmodule
