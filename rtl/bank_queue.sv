module bank_queue
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic push0,
  input  logic [COUNTER_ADDR_W-1:0] addr0,
  input  logic [TAG_W-1:0] tag0,
  input  logic push1,
  input  logic [COUNTER_ADDR_W-1:0] addr1,
  input  logic [TAG_W-1:0] tag1,
  input  logic pop,
  output logic head_valid,
  output logic [COUNTER_ADDR_W-1:0] head_addr,
  output logic [TAG_W-1:0] head_tag,
  output logic room
);

  localparam int ENTRY_W = COUNTER_ADDR_W + TAG_W;
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int OCCUPANCY_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(QUEUE_DEPTH - 1);
  localparam logic [OCCUPANCY_W-1:0] ROOM_LIMIT = OCCUPANCY_W'(QUEUE_DEPTH - QUEUE_HEADROOM);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] write_index_next;
  logic [INDEX_W-1:0] write_index_after;
  logic [INDEX_W-1:0] read_index;
  logic [OCCUPANCY_W-1:0] count;
  logic [ENTRY_W-1:0] head_entry;
  logic two_pushes;
  logic any_push;
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entries;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    return (index == LAST) ? '0 : index + 1'b1;
  endfunction

  // lane 0 is the older access when both lanes push
  assign two_pushes = push0 & push1;
  assign any_push = push0 | push1;
  assign write_index_next = advance(write_index);
  assign write_index_after = two_pushes ? advance(write_index_next) : write_index_next;

  // entry storage
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic at_write_index;
    logic write_first;
    logic write_second;
    logic take_lane1;
    logic entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign at_write_index = (write_index == INDEX_W'(e));
    assign write_first = any_push & at_write_index;
    assign write_second = two_pushes & (write_index_next == INDEX_W'(e));

    // an entry takes lane 1 unless it is the first one written and lane 0 pushes
    assign take_lane1 = ~(push0 & at_write_index);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_first | write_second),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= take_lane1 ? {addr1, tag1} : {addr0, tag0};
    end

    assign entries[e] = entry_q;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (any_push) begin
        write_index <= write_index_after;
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count <= count + OCCUPANCY_W'(push0) + OCCUPANCY_W'(push1) - OCCUPANCY_W'(pop);
    end
  end

  assign head_valid = (count != '0);
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_entry = head_entry | ((read_index == INDEX_W'(e)) ? entries[e] : '0);
    end
  end

  assign {head_addr, head_tag} = head_entry;
  assign room = (count <= ROOM_LIMIT);

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (count + OCCUPANCY_W'(push0) + OCCUPANCY_W'(push1)) <= OCCUPANCY_W'(QUEUE_DEPTH));

endmodule
