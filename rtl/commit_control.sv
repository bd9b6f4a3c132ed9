module commit_control
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [SLICES-1:0] frame_req,
  output logic [SLICES-1:0] frame_grant,
  output logic [FRAME_W-1:0] frame_grant_value,
  input  logic [SLICES-1:0] frame_free,
  input  logic [SLICES-1:0][FRAME_W-1:0] frame_free_value,

  input  logic [SLICES-1:0] commit_req,
  input  logic [SLICES-1:0][TAG_W-1:0] commit_tag,
  input  logic [SLICES-1:0][SET_W-1:0] commit_set,
  input  logic [SLICES-1:0][FRAME_W-1:0] commit_frame,
  output logic [SLICES-1:0] commit_ack,
  input  logic [SLICES-1:0] abort_pulse,

  output logic remap_valid,
  input  logic remap_ready,
  output logic [PAGE_W-1:0] remap_page,
  output logic [FRAME_W-1:0] remap_frame,

  input  logic push_request,
  input  logic [FRAME_W-1:0] push_frame,
  output logic push_done,
  output logic push_refused,

  output logic [$clog2(POOL_DEPTH + 1)-1:0] pool_count,
  output logic [31:0] commit_count,
  output logic [31:0] abort_count,
  output logic notice_pending
);

  localparam int POOL_COUNT_W = $clog2(POOL_DEPTH + 1);
  localparam int POOL_POINTER_W = $clog2(POOL_DEPTH);

  function automatic logic [POOL_POINTER_W-1:0] next_pointer(input logic [POOL_POINTER_W-1:0] pointer);
    if (pointer == POOL_POINTER_W'(POOL_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // slice inputs
  logic [SLICES-1:0] frame_req_q;
  logic [SLICES-1:0] frame_free_q;
  logic [SLICES-1:0] commit_req_q;
  logic [SLICES-1:0] abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_req_q <= '0;
      frame_free_q <= '0;
      commit_req_q <= '0;
      abort_q <= '0;
    end else begin
      frame_req_q <= frame_req;
      frame_free_q <= frame_free;
      commit_req_q <= commit_req;
      abort_q <= abort_pulse;
    end
  end

  // frame pool
  logic [POOL_DEPTH-1:0][FRAME_W-1:0] pool;
  logic [POOL_DEPTH-1:0] pool_clk;
  logic [POOL_POINTER_W-1:0] pool_write_pointer;
  logic [POOL_POINTER_W-1:0] pool_read_pointer;
  logic pool_push;
  logic [FRAME_W-1:0] pool_push_value;
  logic pool_pop;

  // freed frames, taken straight from the slice, waiting for the pool's write port
  logic [SLICES-1:0] free_pending;
  logic [SLICES-1:0][FRAME_W-1:0] free_value;
  logic [SLICES-1:0] free_clk;
  logic [1:0] last_free;
  logic free_found;
  logic [1:0] free_slot;
  logic apb_push;

  for (genvar slot = 0; slot < SLICES; slot++) begin : g_free
    clock_gate u_free_gate (
      .clk        (clk),
      .enable     (frame_free[slot]),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (free_clk[slot])
    );

    logic [FRAME_W-1:0] value_q;

    always_ff @(posedge free_clk[slot]) begin
      value_q <= frame_free_value[slot];
    end

    assign free_value[slot] = value_q;
  end

  always_comb begin
    free_found = 1'b0;
    free_slot = last_free;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (!free_found && free_pending[2'(last_free + 2'(offset))]) begin
        free_found = 1'b1;
        free_slot = 2'(last_free + 2'(offset));
      end
    end
  end

  // a push request from the register file waits while freed frames go first, and
  // push_done blocks it for the cycle in which the request is still seen high
  assign apb_push = push_request & ~push_done & ~free_found;
  assign pool_push = free_found | (apb_push & (pool_count < POOL_COUNT_W'(POOL_PUSH_LIMIT)));
  assign pool_push_value = free_found ? free_value[free_slot] : push_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      last_free <= '0;
      push_done <= 1'b0;
      push_refused <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLICES; slot++) begin
        if (frame_free_q[slot]) begin
          free_pending[slot] <= 1'b1;
        end else if (free_found && free_slot == 2'(slot)) begin
          free_pending[slot] <= 1'b0;
        end
      end
      if (free_found) begin
        last_free <= free_slot;
      end
      push_done <= apb_push;
      push_refused <= apb_push & (pool_count >= POOL_COUNT_W'(POOL_PUSH_LIMIT));
    end
  end

  for (genvar entry = 0; entry < POOL_DEPTH; entry++) begin : g_pool
    clock_gate u_pool_gate (
      .clk        (clk),
      .enable     (pool_push && pool_write_pointer == POOL_POINTER_W'(entry)),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (pool_clk[entry])
    );

    logic [FRAME_W-1:0] frame_q;

    always_ff @(posedge pool_clk[entry]) begin
      frame_q <= pool_push_value;
    end

    assign pool[entry] = frame_q;
  end

  // frame grants, one per cycle in round robin
  logic [SLICES-1:0] request_pending;
  logic [1:0] last_grant;
  logic grant_found;
  logic [1:0] grant_slot;

  always_comb begin
    grant_found = 1'b0;
    grant_slot = last_grant;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (!grant_found && request_pending[2'(last_grant + 2'(offset))]) begin
        grant_found = 1'b1;
        grant_slot = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign pool_pop = grant_found & (pool_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_write_pointer <= '0;
      pool_read_pointer <= '0;
      pool_count <= '0;
      request_pending <= '0;
      last_grant <= '0;
      frame_grant <= '0;
    end else begin
      if (pool_push) begin
        pool_write_pointer <= next_pointer(pool_write_pointer);
      end
      if (pool_pop) begin
        pool_read_pointer <= next_pointer(pool_read_pointer);
        last_grant <= grant_slot;
      end
      pool_count <= pool_count + POOL_COUNT_W'(pool_push) - POOL_COUNT_W'(pool_pop);
      for (int slot = 0; slot < SLICES; slot++) begin
        if (frame_req_q[slot]) begin
          request_pending[slot] <= 1'b1;
        end else if (pool_pop && grant_slot == 2'(slot)) begin
          request_pending[slot] <= 1'b0;
        end
        frame_grant[slot] <= pool_pop & (grant_slot == 2'(slot));
      end
    end
  end

  // the pointers wrap before the end of the array, so the default is never chosen
  logic [FRAME_W-1:0] pool_head;

  always_comb begin
    pool_head = '0;
    for (int entry = 0; entry < POOL_DEPTH; entry++) begin
      if (pool_read_pointer == POOL_POINTER_W'(entry)) begin
        pool_head = pool[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_grant_value <= pool_head;
  end

  // remap notices, taken straight from the slice
  logic [SLICES-1:0] notice_valid;
  logic [SLICES-1:0][PAGE_W-1:0] notice_page;
  logic [SLICES-1:0][FRAME_W-1:0] notice_frame;
  logic [SLICES-1:0] notice_clk;
  logic [1:0] last_notice;
  logic notice_found;
  logic [1:0] notice_slot;
  logic [1:0] remap_slot;
  logic remap_taken;

  for (genvar slot = 0; slot < SLICES; slot++) begin : g_notice
    logic [SET_W+1:0] index;

    assign index = {2'(slot), commit_set[slot]};

    clock_gate u_notice_gate (
      .clk        (clk),
      .enable     (commit_req[slot]),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (notice_clk[slot])
    );

    logic [PAGE_W-1:0] page_q;
    logic [FRAME_W-1:0] frame_q;

    always_ff @(posedge notice_clk[slot]) begin
      page_q <= {commit_tag[slot], index ^ commit_tag[slot][SET_W+1:0] ^ commit_tag[slot][TAG_W-1:SET_W+2]};
      frame_q <= commit_frame[slot];
    end

    assign notice_page[slot] = page_q;
    assign notice_frame[slot] = frame_q;
  end

  always_comb begin
    notice_found = 1'b0;
    notice_slot = last_notice;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (!notice_found && notice_valid[2'(last_notice + 2'(offset))]) begin
        notice_found = 1'b1;
        notice_slot = 2'(last_notice + 2'(offset));
      end
    end
  end

  // a notice stays valid while on offer and leaves one idle cycle after it is taken,
  // so remap_ready only reaches the valid and acknowledge registers
  assign remap_taken = remap_valid & remap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= '0;
      last_notice <= '0;
      remap_valid <= 1'b0;
      commit_ack <= '0;
    end else begin
      for (int slot = 0; slot < SLICES; slot++) begin
        if (commit_req_q[slot]) begin
          notice_valid[slot] <= 1'b1;
        end else if (remap_taken && remap_slot == 2'(slot)) begin
          notice_valid[slot] <= 1'b0;
        end
        commit_ack[slot] <= remap_taken & (remap_slot == 2'(slot));
      end
      if (remap_taken) begin
        remap_valid <= 1'b0;
      end else if (!remap_valid && notice_found) begin
        remap_valid <= 1'b1;
        last_notice <= notice_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!remap_valid) begin
      remap_slot <= notice_slot;
      remap_page <= notice_page[notice_slot];
      remap_frame <= notice_frame[notice_slot];
    end
  end

  // registered, since it crosses to pclk through a synchronizer and must not glitch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= 1'b0;
    end else begin
      notice_pending <= |notice_valid;
    end
  end

  // statistics
  logic commit_count_clk;
  logic abort_count_clk;
  logic [2:0] abort_sum;

  always_comb begin
    abort_sum = '0;
    for (int slot = 0; slot < SLICES; slot++) begin
      abort_sum = abort_sum + 3'(abort_q[slot]);
    end
  end

  clock_gate u_commit_count_gate (
    .clk        (clk),
    .enable     (remap_taken),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (commit_count_clk)
  );

  clock_gate u_abort_count_gate (
    .clk        (clk),
    .enable     (|abort_q),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (abort_count_clk)
  );

  always_ff @(posedge commit_count_clk) begin
    if (!rst_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + 1'b1;
    end
  end

  always_ff @(posedge abort_count_clk) begin
    if (!rst_n) begin
      abort_count <= '0;
    end else begin
      abort_count <= abort_count + 32'(abort_sum);
    end
  end

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  // a slice holds at most one frame that an abort can return, so frees always fit
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(pool_push && pool_count == POOL_COUNT_W'(POOL_DEPTH) && !pool_pop));
  for (genvar slot = 0; slot < SLICES; slot++) begin : g_free_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      !(frame_free_q[slot] && free_pending[slot]));
  end

endmodule
