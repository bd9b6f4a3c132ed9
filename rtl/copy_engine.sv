module copy_engine
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [SLICES-1:0] rd_valid,
  input  logic [SLICES-1:0][LINE_W-1:0] rd_line,
  input  logic [SLICES-1:0][TAG_W-1:0] rd_tag,
  input  logic [SLICES-1:0][SET_W-1:0] rd_set,
  input  logic [SLICES-1:0][FRAME_W-1:0] rd_frame,
  output logic [SLICES-1:0] rd_credit,
  output logic [SLICES-1:0] line_done,
  output logic [SLICES-1:0][LINE_W-1:0] line_done_line,

  output logic link_req_valid,
  input  logic link_req_ready,
  output logic [PAGE_W-1:0] link_req_page,
  output logic [LINE_W-1:0] link_req_line,
  output logic [LINK_TAG_W-1:0] link_req_tag,

  input  logic link_rsp_valid,
  output logic link_rsp_ready,
  input  logic [LINK_TAG_W-1:0] link_rsp_tag,
  input  logic link_rsp_beat,
  input  logic [BEAT_W-1:0] link_rsp_data,

  output logic local_wr_valid,
  output logic [FRAME_W-1:0] local_wr_frame,
  output logic [LINE_W-1:0] local_wr_line,
  output logic local_wr_beat,
  output logic [BEAT_W-1:0] local_wr_data,
  input  logic local_wr_credit,

  output logic stage_write,
  output logic [1:0] stage_write_slot,
  output logic stage_write_beat,
  output logic [LINE_W-1:0] stage_write_line,
  output logic [BEAT_W-1:0] stage_write_data,
  output logic stage_read,
  output logic [1:0] stage_read_slot,
  output logic stage_read_beat,
  output logic [LINE_W-1:0] stage_read_line,
  input  logic [BEAT_W-1:0] stage_read_data,

  output logic draining
);

  localparam int QUEUE_POINTER_W = $clog2(RD_CREDITS);
  localparam int QUEUE_COUNT_W = $clog2(RD_CREDITS + 1);
  localparam int CREDIT_W = $clog2(LOCAL_CREDITS + 1);
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES);
  // a line enters at its beat 0 write and leaves at its beat 1 credit, so 16 writes
  // in flight can span nine lines
  localparam int WRITTEN_DEPTH = LOCAL_CREDITS / 2 + 1;
  localparam int WRITTEN_POINTER_W = $clog2(WRITTEN_DEPTH);
  localparam int WRITTEN_COUNT_W = $clog2(WRITTEN_DEPTH + 1);
  // staging read, macro, band register
  localparam int READ_STAGES = 3;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [LINE_W-1:0] lowest_line(input logic [LINES-1:0] map);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |map[8*index +: 8];
    end
    group = lowest_of_eight(group_any);
    return {group, lowest_of_eight(map[8*group +: 8])};
  endfunction

  // drain interval after a core reset
  logic [DRAIN_W-1:0] drain_count;
  logic draining_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= DRAIN_W'(DRAIN_CYCLES - 1);
      draining_q <= 1'b1;
    end else if (draining_q) begin
      if (drain_count == '0) begin
        draining_q <= 1'b0;
      end else begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign draining = draining_q;

  // read requests from the slices
  logic [SLICES-1:0] request_valid;
  logic [SLICES-1:0][LINE_W-1:0] request_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= rd_line;
  end

  // page and frame of each slot, taken straight from the slice pins
  // a slot holds one page until all its lines are done, so one register per slot is enough
  logic [SLICES-1:0] slot_clk;
  logic [SLICES-1:0][PAGE_W-1:0] slot_page;
  logic [SLICES-1:0][FRAME_W-1:0] slot_frame;

  for (genvar slot = 0; slot < SLICES; slot++) begin : g_slot
    logic [SET_W+1:0] index;
    logic [PAGE_W-1:0] page_q;
    logic [FRAME_W-1:0] frame_q;

    assign index = {2'(slot), rd_set[slot]};

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (rd_valid[slot]),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .gated_clk  (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      page_q <= {rd_tag[slot], index ^ rd_tag[slot][SET_W+1:0] ^ rd_tag[slot][TAG_W-1:SET_W+2]};
      frame_q <= rd_frame[slot];
    end

    assign slot_page[slot] = page_q;
    assign slot_frame[slot] = frame_q;
  end

  // request queues, one per slot, as deep as the slice's request credits
  logic [SLICES-1:0][RD_CREDITS-1:0][LINE_W-1:0] queue_line;
  logic [SLICES-1:0][QUEUE_POINTER_W-1:0] queue_write_pointer;
  logic [SLICES-1:0][QUEUE_POINTER_W-1:0] queue_read_pointer;
  logic [SLICES-1:0][QUEUE_COUNT_W-1:0] queue_count;
  logic [SLICES-1:0] queue_ready;
  logic [SLICES-1:0] queue_pop;

  always_comb begin
    for (int slot = 0; slot < SLICES; slot++) begin
      queue_ready[slot] = queue_count[slot] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      for (int slot = 0; slot < SLICES; slot++) begin
        if (request_valid[slot]) begin
          queue_write_pointer[slot] <= queue_write_pointer[slot] + 1'b1;
        end
        if (queue_pop[slot]) begin
          queue_read_pointer[slot] <= queue_read_pointer[slot] + 1'b1;
        end
        queue_count[slot] <= queue_count[slot] + QUEUE_COUNT_W'(request_valid[slot])
                           - QUEUE_COUNT_W'(queue_pop[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLICES; slot++) begin
      if (request_valid[slot]) begin
        queue_line[slot][queue_write_pointer[slot]] <= request_line[slot];
      end
    end
  end

  // round robin onto the issue register
  logic issue_valid;
  logic [1:0] issue_slot;
  logic [LINE_W-1:0] issue_line;
  logic issue_advance;
  logic issue_load;
  logic [1:0] last_grant;
  logic grant_found;
  logic [1:0] grant_slot;
  logic [LINE_W-1:0] grant_line;
  logic grant;

  always_comb begin
    grant_found = 1'b0;
    grant_slot = last_grant;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (!grant_found && queue_ready[2'(last_grant + 2'(offset))]) begin
        grant_found = 1'b1;
        grant_slot = 2'(last_grant + 2'(offset));
      end
    end
  end

  logic [1:0] output_valid;

  assign issue_advance = issue_valid & ~output_valid[1];
  assign issue_load = ~issue_valid | issue_advance;
  assign grant = issue_load & grant_found & ~draining_q;

  assign grant_line = queue_line[grant_slot][queue_read_pointer[grant_slot]];

  always_comb begin
    for (int slot = 0; slot < SLICES; slot++) begin
      queue_pop[slot] = grant & (grant_slot == 2'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_grant <= '0;
      rd_credit <= '0;
    end else begin
      if (issue_load) begin
        issue_valid <= grant;
      end
      if (grant) begin
        last_grant <= grant_slot;
      end
      rd_credit <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      issue_slot <= grant_slot;
      issue_line <= grant_line;
    end
  end

  // link request output queue, whose head drives the ports
  logic [1:0][PAGE_W-1:0] output_page;
  logic [1:0][LINE_W-1:0] output_line;
  logic [1:0][1:0] output_slot;
  logic output_pop;

  assign output_pop = output_valid[0] & link_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
    end else begin
      if (output_pop) begin
        output_valid[0] <= output_valid[1] | issue_advance;
        output_valid[1] <= output_valid[1] & issue_advance;
      end else if (issue_advance) begin
        output_valid[0] <= 1'b1;
        output_valid[1] <= output_valid[0];
      end
    end
  end

  // both entries for either value of link_req_ready, which then only selects and
  // reaches no arbitration logic
  logic [PAGE_W-1:0] issue_page;
  logic [1:0][PAGE_W-1:0] pop_page;
  logic [1:0][LINE_W-1:0] pop_line;
  logic [1:0][1:0] pop_slot;
  logic [1:0][PAGE_W-1:0] hold_page;
  logic [1:0][LINE_W-1:0] hold_line;
  logic [1:0][1:0] hold_slot;

  assign issue_page = slot_page[issue_slot];

  always_comb begin
    pop_page[0] = output_valid[1] ? output_page[1] : issue_page;
    pop_line[0] = output_valid[1] ? output_line[1] : issue_line;
    pop_slot[0] = output_valid[1] ? output_slot[1] : issue_slot;
    pop_page[1] = issue_page;
    pop_line[1] = issue_line;
    pop_slot[1] = issue_slot;
    hold_page[0] = output_valid[0] ? output_page[0] : issue_page;
    hold_line[0] = output_valid[0] ? output_line[0] : issue_line;
    hold_slot[0] = output_valid[0] ? output_slot[0] : issue_slot;
    hold_page[1] = output_valid[1] ? output_page[1] : issue_page;
    hold_line[1] = output_valid[1] ? output_line[1] : issue_line;
    hold_slot[1] = output_valid[1] ? output_slot[1] : issue_slot;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (output_pop) begin
        output_page[entry] <= pop_page[entry];
        output_line[entry] <= pop_line[entry];
        output_slot[entry] <= pop_slot[entry];
      end else begin
        output_page[entry] <= hold_page[entry];
        output_line[entry] <= hold_line[entry];
        output_slot[entry] <= hold_slot[entry];
      end
    end
  end

  assign link_req_valid = output_valid[0];
  assign link_req_page = output_page[0];
  assign link_req_line = output_line[0];
  assign link_req_tag = {output_slot[0], output_line[0]};

  // link responses
  logic rsp_ready_q;
  logic response_valid;
  logic [LINK_TAG_W-1:0] response_tag;
  logic response_beat;
  logic [BEAT_W-1:0] response_data;
  logic response_clk;
  logic [1:0] response_slot;
  logic [LINE_W-1:0] response_line;
  logic response_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
      response_valid <= link_rsp_valid & rsp_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= link_rsp_tag;
    response_beat <= link_rsp_beat;
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (link_rsp_valid),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= link_rsp_data;
  end

  // ready falls with the reset itself, as on the access ports
  assign link_rsp_ready = rsp_ready_q & rst_n;
  assign response_slot = response_tag[LINK_TAG_W-1:LINE_W];
  assign response_line = response_tag[LINE_W-1:0];

  // outstanding and staged lines
  // a second beat clears and stages its line one cycle after its write, which keeps
  // the outstanding lookup off the bitmap registers
  logic [SLICES-1:0][LINES-1:0] outstanding;
  logic [SLICES-1:0][LINES-1:0] staged;
  logic [SLICES-1:0][LINES-1:0] staged_clear;
  logic received;
  logic [1:0] received_slot;
  logic [LINE_W-1:0] received_line;

  // the bitmap is cleared by the reset and no read is issued in the drain interval,
  // so every beat of the drain is dropped here
  assign response_take = response_valid & outstanding[response_slot][response_line];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 1'b0;
    end else begin
      received <= response_take & response_beat;
    end
  end

  always_ff @(posedge clk) begin
    received_slot <= response_slot;
    received_line <= response_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      staged <= '0;
    end else begin
      for (int slot = 0; slot < SLICES; slot++) begin
        for (int line = 0; line < LINES; line++) begin
          if (queue_pop[slot] && grant_line == LINE_W'(line)) begin
            outstanding[slot][line] <= 1'b1;
          end else if (received && received_slot == 2'(slot) && received_line == LINE_W'(line)) begin
            outstanding[slot][line] <= 1'b0;
          end
          if (received && received_slot == 2'(slot) && received_line == LINE_W'(line)) begin
            staged[slot][line] <= 1'b1;
          end else if (staged_clear[slot][line]) begin
            staged[slot][line] <= 1'b0;
          end
        end
      end
    end
  end

  assign stage_write = response_take;
  assign stage_write_slot = response_slot;
  assign stage_write_beat = response_beat;
  assign stage_write_line = response_line;
  assign stage_write_data = response_data;

  // staged line picker, lowest line of a slot first and slots in round robin
  // it fills the next register whenever that is empty, so no read decision reaches the bitmap
  logic [SLICES-1:0] candidate_valid;
  logic [SLICES-1:0][LINE_W-1:0] candidate_line;
  logic [1:0] last_pick;
  logic pick_found;
  logic [1:0] pick_next_slot;
  logic next_valid;
  logic [1:0] next_slot;
  logic [LINE_W-1:0] next_line;
  logic next_load;
  logic pick_valid;
  logic [1:0] pick_slot;
  logic [LINE_W-1:0] pick_line;
  logic pick_beat;
  logic pick_load;
  logic read_issue;
  logic read_conflict;
  logic [CREDIT_W-1:0] credit_count;

  always_comb begin
    for (int slot = 0; slot < SLICES; slot++) begin
      candidate_valid[slot] = |staged[slot];
      candidate_line[slot] = lowest_line(staged[slot]);
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick_next_slot = last_pick;
    for (int offset = 1; offset <= SLICES; offset++) begin
      if (!pick_found && candidate_valid[2'(last_pick + 2'(offset))]) begin
        pick_found = 1'b1;
        pick_next_slot = 2'(last_pick + 2'(offset));
      end
    end
  end

  assign next_load = ~next_valid & pick_found;

  always_comb begin
    staged_clear = '0;
    if (next_load) begin
      staged_clear[pick_next_slot][candidate_line[pick_next_slot]] = 1'b1;
    end
  end

  // stall one cycle when the response beat in flight writes the macro to be read
  assign read_conflict = response_valid & (response_slot == pick_slot) & (response_beat == pick_beat);
  assign read_issue = pick_valid & (credit_count != '0) & ~read_conflict;
  assign pick_load = ~pick_valid | (read_issue & pick_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      last_pick <= '0;
      pick_valid <= 1'b0;
      pick_beat <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
        last_pick <= pick_next_slot;
      end else if (pick_load) begin
        next_valid <= 1'b0;
      end
      if (pick_load) begin
        pick_valid <= next_valid;
        pick_beat <= 1'b0;
      end else if (read_issue) begin
        pick_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_slot <= pick_next_slot;
      next_line <= candidate_line[pick_next_slot];
    end
    if (pick_load) begin
      pick_slot <= next_slot;
      pick_line <= next_line;
    end
  end

  assign stage_read = read_issue;
  assign stage_read_slot = pick_slot;
  assign stage_read_beat = pick_beat;
  assign stage_read_line = pick_line;

  // local write credits, ignored and held full during the drain interval
  logic credit_input;
  logic credit_accept;

  assign credit_accept = credit_input & ~draining_q & (credit_count != CREDIT_W'(LOCAL_CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credit_count <= CREDIT_W'(LOCAL_CREDITS);
    end else begin
      credit_input <= local_wr_credit;
      if (draining_q) begin
        credit_count <= CREDIT_W'(LOCAL_CREDITS);
      end else begin
        credit_count <= credit_count - CREDIT_W'(read_issue) + CREDIT_W'(credit_accept);
      end
    end
  end

  // written lines in write order, matched to credits in pairs
  logic [WRITTEN_DEPTH-1:0][1:0] written_slot;
  logic [WRITTEN_DEPTH-1:0][LINE_W-1:0] written_line;
  logic [WRITTEN_POINTER_W-1:0] written_write_pointer;
  logic [WRITTEN_POINTER_W-1:0] written_read_pointer;
  logic [WRITTEN_COUNT_W-1:0] written_count;
  logic written_push;
  logic written_pop;
  logic credit_phase;

  logic [1:0] head_slot;
  logic [LINE_W-1:0] head_line;

  // the pointers wrap before the end of the array, so the default is never chosen
  always_comb begin
    head_slot = '0;
    head_line = '0;
    for (int entry = 0; entry < WRITTEN_DEPTH; entry++) begin
      if (written_read_pointer == WRITTEN_POINTER_W'(entry)) begin
        head_slot = written_slot[entry];
        head_line = written_line[entry];
      end
    end
  end

  assign written_push = read_issue & ~pick_beat;
  assign written_pop = credit_accept & credit_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_write_pointer <= '0;
      written_read_pointer <= '0;
      written_count <= '0;
      credit_phase <= 1'b0;
      line_done <= '0;
    end else begin
      if (written_push) begin
        if (written_write_pointer == WRITTEN_POINTER_W'(WRITTEN_DEPTH - 1)) begin
          written_write_pointer <= '0;
        end else begin
          written_write_pointer <= written_write_pointer + 1'b1;
        end
      end
      if (written_pop) begin
        if (written_read_pointer == WRITTEN_POINTER_W'(WRITTEN_DEPTH - 1)) begin
          written_read_pointer <= '0;
        end else begin
          written_read_pointer <= written_read_pointer + 1'b1;
        end
      end
      written_count <= written_count + WRITTEN_COUNT_W'(written_push) - WRITTEN_COUNT_W'(written_pop);
      if (credit_accept) begin
        credit_phase <= ~credit_phase;
      end
      for (int slot = 0; slot < SLICES; slot++) begin
        line_done[slot] <= written_pop & (head_slot == 2'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (written_push) begin
      written_slot[written_write_pointer] <= pick_slot;
      written_line[written_write_pointer] <= pick_line;
    end
    for (int slot = 0; slot < SLICES; slot++) begin
      line_done_line[slot] <= head_line;
    end
  end

  // staged beats on their way to local_wr
  logic [READ_STAGES-1:0] read_pipe_valid;
  logic [READ_STAGES-1:0][1:0] read_pipe_slot;
  logic [READ_STAGES-1:0][LINE_W-1:0] read_pipe_line;
  logic [READ_STAGES-1:0] read_pipe_beat;
  logic local_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_valid <= '0;
      local_wr_valid <= 1'b0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[READ_STAGES-2:0], read_issue};
      local_wr_valid <= read_pipe_valid[READ_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_slot <= {read_pipe_slot[READ_STAGES-2:0], pick_slot};
    read_pipe_line <= {read_pipe_line[READ_STAGES-2:0], pick_line};
    read_pipe_beat <= {read_pipe_beat[READ_STAGES-2:0], pick_beat};
    local_wr_frame <= slot_frame[read_pipe_slot[READ_STAGES-1]];
    local_wr_line <= read_pipe_line[READ_STAGES-1];
    local_wr_beat <= read_pipe_beat[READ_STAGES-1];
  end

  clock_gate u_local_data_gate (
    .clk        (clk),
    .enable     (read_pipe_valid[READ_STAGES-1]),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .gated_clk  (local_data_clk)
  );

  always_ff @(posedge local_data_clk) begin
    local_wr_data <= stage_read_data;
  end

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(grant && outstanding[grant_slot][grant_line]));
  for (genvar slot = 0; slot < SLICES; slot++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      !(request_valid[slot] && queue_count[slot] == QUEUE_COUNT_W'(RD_CREDITS) && !queue_pop[slot]));
  end
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(written_push && written_count == WRITTEN_COUNT_W'(WRITTEN_DEPTH)));

endmodule
