module migration_table
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic table_clear,
  input  logic counter_clear,
  input  logic test_enable,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_store,
  input  logic [LANES-1:0][TAG_W-1:0] lane_tag,
  input  logic [LANES-1:0][SET_W-1:0] lane_set,
  input  logic [LANES-1:0][LINE_W-1:0] lane_line,
  output logic [LANES-1:0][1:0] verdict_code,
  output logic [LANES-1:0][FRAME_W-1:0] verdict_frame,
  input  logic [1:0] alloc_valid,
  input  logic [1:0][COUNTER_ADDR_W-1:0] alloc_addr,
  input  logic [1:0][TAG_W-1:0] alloc_tag,
  output logic [1:0] update_valid,
  output way_update_t [1:0] update_kind,
  output logic [1:0][COUNTER_ADDR_W-1:0] update_addr,
  output logic [1:0][TAG_W-1:0] update_tag,
  input  logic [1:0] update_taken,
  input  logic [3:0] redo_limit,
  input  logic [15:0] retire_interval,
  output logic frame_req,
  input  logic frame_grant,
  input  logic [FRAME_W-1:0] frame_grant_value,
  output logic frame_free,
  output logic [FRAME_W-1:0] frame_free_value,
  output logic rd_valid,
  output logic [LINE_W-1:0] rd_line,
  output logic [TAG_W-1:0] rd_tag,
  output logic [SET_W-1:0] rd_set,
  output logic [FRAME_W-1:0] rd_frame,
  input  logic rd_credit,
  input  logic line_done,
  input  logic [LINE_W-1:0] line_done_line,
  output logic commit_req,
  output logic [TAG_W-1:0] commit_tag,
  output logic [SET_W-1:0] commit_set,
  output logic [FRAME_W-1:0] commit_frame,
  input  logic commit_ack,
  output logic abort_pulse
);

  localparam int N = MIG_ENTRIES;
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1;
  localparam int CREDIT_W = $clog2(RD_CREDITS + 1);

  typedef enum logic [2:0] {
    ENTRY_FREE = 3'd0,
    ENTRY_WAIT = 3'd1,
    ENTRY_COPY = 3'd2,
    ENTRY_NOTIFY = 3'd3,
    ENTRY_RETIRE = 3'd4,
    ENTRY_DRAIN = 3'd5
  } entry_state_t;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [3:0] first_of_8(input logic [7:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 3'(i)};
      end
    end
    return result;
  endfunction

  // lowest set bit of 64, as found flag and index, in two levels of eight
  function automatic logic [6:0] first_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0][2:0] group_index;
    logic [3:0] group;
    logic [3:0] inner;
    for (int g = 0; g < 8; g++) begin
      inner = first_of_8(bits[8*g +: 8]);
      group_any[g] = inner[3];
      group_index[g] = inner[2:0];
    end
    group = first_of_8(group_any);
    return {group[3], group[2:0], group_index[group[2:0]]};
  endfunction

  entry_state_t [N-1:0] state;
  logic [N-1:0][TAG_W-1:0] entry_tag;
  logic [N-1:0][SET_W-1:0] entry_set;
  logic [N-1:0][FRAME_W-1:0] entry_frame;
  logic [N-1:0][15:0] retire_count;
  logic [N-1:0] way_pending;
  way_update_t [N-1:0] way_kind;

  logic [N-1:0] free_mask;
  logic [N-1:0] wait_mask;
  logic [N-1:0] copy_mask;
  logic [N-1:0] drain_mask;
  logic [N-1:0] slot_mask;
  logic [N-1:0] notify_mask;
  logic [N-1:0] retire_mask;
  logic [N-1:0] live_mask;
  logic [N-1:0] local_mask;
  logic [N-1:0] tracked_mask;
  logic [N-1:0] retire_done;

  // slot of the copying entry
  logic [LINES-1:0] pending;
  logic [LINES-1:0] redo;
  logic [LINES-1:0] outstanding;
  logic [4:0] pass;
  logic next_valid;
  logic [LINE_W-1:0] next_line;
  logic [CREDIT_W-1:0] credits;
  logic copying;
  logic slot_busy;
  logic release_drain;
  logic [TAG_W-1:0] slot_tag;
  logic [SET_W-1:0] slot_set;
  logic [FRAME_W-1:0] slot_frame;
  logic issue;
  logic [LINES-1:0] issue_bits;
  logic [LINES-1:0] done_bits;
  logic [LINES-1:0] mark_bits;
  logic [LINES-1:0] remaining;
  logic [6:0] remaining_first;
  logic pass_end;
  logic redo_clean;
  logic [4:0] pass_next;
  logic commit;
  logic abort;
  logic next_pass;

  // lookup
  logic [LANES-1:0][N-1:0] match;
  logic [LANES-1:0] slot_store;
  logic [LANES-1:0] mark;
  logic [LANES-1:0][1:0] lookup_code;
  logic [LANES-1:0][N-1:0] lookup_local;
  logic [LANES-1:0][1:0] stage_code;
  logic [LANES-1:0][N-1:0] stage_local;
  logic [LANES-1:0][FRAME_W-1:0] local_frame;

  // allocation
  logic held_valid;
  logic [COUNTER_ADDR_W-1:0] held_addr;
  logic [TAG_W-1:0] held_tag;
  logic request_valid;
  logic [SET_W-1:0] request_set;
  logic [TAG_W-1:0] request_tag;
  logic duplicate;
  logic [N-1:0] alloc_pick;
  logic allocate;

  // start of a copy
  logic granted_valid;
  logic [FRAME_W-1:0] granted_frame;
  logic frame_pending;
  logic frame_request;
  logic [INDEX_W-1:0] last_start;
  logic [N-1:0] after_last;
  logic [N-1:0] start_pick;
  logic start;

  // commit notice
  logic commit_outstanding;
  logic [N-1:0] commit_entry;
  logic [N-1:0] commit_pick;
  logic commit_send;
  logic commit_taken;
  logic [15:0] retire_last;
  logic [TAG_W-1:0] pick_tag;
  logic [SET_W-1:0] pick_set;
  logic [FRAME_W-1:0] pick_frame;

  // way updates
  logic [1:0][N-1:0] update_pick;
  logic [1:0] update_load;
  logic [N-1:0] update_loaded;

  // state classes
  for (genvar i = 0; i < N; i++) begin : g_class
    assign free_mask[i] = (state[i] == ENTRY_FREE);
    assign wait_mask[i] = (state[i] == ENTRY_WAIT);
    assign copy_mask[i] = (state[i] == ENTRY_COPY);
    assign drain_mask[i] = (state[i] == ENTRY_DRAIN);
    assign notify_mask[i] = (state[i] == ENTRY_NOTIFY);
    assign retire_mask[i] = (state[i] == ENTRY_RETIRE);
    assign retire_done[i] = retire_mask[i] & (retire_count[i] >= retire_last) & ~counter_clear;
  end

  assign live_mask = ~free_mask;
  assign local_mask = notify_mask | retire_mask;
  assign tracked_mask = wait_mask | copy_mask | drain_mask;
  assign slot_mask = copy_mask | drain_mask;

  // stage 3 lookup
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic copied;

    for (genvar i = 0; i < N; i++) begin : g_match
      assign match[l][i] = live_mask[i] & (entry_tag[i] == lane_tag[l]) & (entry_set[i] == lane_set[l]);
    end

    // a line waiting in a redo pass has its redo bit set already, so not pending means copied
    assign copied = ~pending[lane_line[l]];
    assign slot_store[l] = lane_valid[l] & lane_store[l] & (|(match[l] & copy_mask));
    assign mark[l] = slot_store[l] & copied;
    assign lookup_local[l] = lane_valid[l] ? (match[l] & local_mask) : '0;

    always_comb begin
      lookup_code[l] = VERDICT_PEER;
      if (lane_valid[l] & (|(match[l] & local_mask))) begin
        lookup_code[l] = VERDICT_LOCAL;
      end else if (lane_valid[l] & (|(match[l] & tracked_mask))) begin
        lookup_code[l] = VERDICT_PEER_TRACKED;
      end
    end
  end

  always_comb begin
    mark_bits = '0;
    for (int l = 0; l < LANES; l++) begin
      if (mark[l]) begin
        mark_bits[lane_line[l]] = 1'b1;
      end
    end
  end

  // verdicts: the frame of a local entry cannot change in the cycle after its lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_code <= '0;
      stage_local <= '0;
      verdict_code <= '0;
      verdict_frame <= '0;
    end else begin
      stage_code <= lookup_code;
      stage_local <= lookup_local;
      verdict_code <= stage_code;
      verdict_frame <= local_frame;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      local_frame[l] = '0;
      for (int i = 0; i < N; i++) begin
        local_frame[l] = local_frame[l] | (stage_local[l][i] ? entry_frame[i] : '0);
      end
    end
  end

  // slot entry fields
  always_comb begin
    slot_tag = '0;
    slot_set = '0;
    slot_frame = '0;
    for (int i = 0; i < N; i++) begin
      if (slot_mask[i]) begin
        slot_tag = slot_tag | entry_tag[i];
        slot_set = slot_set | entry_set[i];
        slot_frame = slot_frame | entry_frame[i];
      end
    end
  end

  // line reads
  assign copying = |copy_mask;
  assign slot_busy = |slot_mask;
  // a candidate line is valid only while the entry copies, since a pass end empties pending
  assign issue = next_valid & (credits != '0);
  assign issue_bits = issue ? (LINES'(1) << next_line) : '0;
  assign done_bits = line_done ? (LINES'(1) << line_done_line) : '0;
  assign remaining = pending & ~issue_bits;
  assign remaining_first = first_of_64(remaining);

  // pass end, evaluated on the redo bits after this cycle's stores; every line is copied by
  // then, so any store to the page marks a line and the bitmap select is left out of this path
  assign pass_end = copying & (pending == '0) & (outstanding == '0);
  assign redo_clean = (redo == '0) & ~(|slot_store);
  assign pass_next = pass + 1'b1;
  assign commit = pass_end & redo_clean;
  assign abort = pass_end & ~redo_clean & (pass_next > {1'b0, redo_limit});
  assign next_pass = pass_end & ~redo_clean & ~abort;

  // an aborted entry holds slot and frame until none of its reads is outstanding
  assign release_drain = (|drain_mask) & (outstanding == '0);

  always_ff @(posedge clk) begin
    if (start) begin
      pending <= '1;
      redo <= '0;
      outstanding <= '0;
      pass <= '0;
    end else begin
      pending <= next_pass ? (redo | mark_bits) : remaining;
      redo <= (redo & ~issue_bits) | mark_bits;
      outstanding <= (outstanding & ~done_bits) | issue_bits;
      if (next_pass) begin
        pass <= pass_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      credits <= CREDIT_W'(RD_CREDITS);
      rd_valid <= 1'b0;
      frame_free <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      next_valid <= copying & remaining_first[6];
      credits <= credits + CREDIT_W'(rd_credit) - CREDIT_W'(issue);
      rd_valid <= issue;
      frame_free <= release_drain;
      abort_pulse <= release_drain;
    end
  end

  always_ff @(posedge clk) begin
    next_line <= remaining_first[5:0];
    if (issue) begin
      rd_line <= next_line;
      rd_tag <= slot_tag;
      rd_set <= slot_set;
      rd_frame <= slot_frame;
    end
    if (release_drain) begin
      frame_free_value <= slot_frame;
    end
  end

  // allocation: a bank requests at most every other cycle, so a request held for one
  // cycle never meets a new one
  assign request_valid = held_valid | (|alloc_valid);
  always_comb begin
    request_set = {alloc_addr[1], 1'b1};
    request_tag = alloc_tag[1];
    if (held_valid) begin
      request_set = {held_addr, 1'b1};
      request_tag = held_tag;
    end else if (alloc_valid[0]) begin
      request_set = {alloc_addr[0], 1'b0};
      request_tag = alloc_tag[0];
    end
  end

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < N; i++) begin
      duplicate = duplicate | (live_mask[i] & (entry_tag[i] == request_tag) & (entry_set[i] == request_set));
    end
  end

  assign alloc_pick = lowest(free_mask & ~way_pending);
  assign allocate = request_valid & ~duplicate & (|alloc_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= ~held_valid & (&alloc_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (&alloc_valid) begin
      held_addr <= alloc_addr[1];
      held_tag <= alloc_tag[1];
    end
  end

  // a frame is requested only while the slot is free, so that a slice holds at most one
  // frame that has not committed and the pool always has room for aborted frames
  assign frame_request = (|wait_mask) & ~slot_busy & ~granted_valid & ~frame_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_req <= 1'b0;
      frame_pending <= 1'b0;
      granted_valid <= 1'b0;
      last_start <= '0;
    end else begin
      frame_req <= frame_request;
      frame_pending <= frame_request | (frame_pending & ~frame_grant);
      if (frame_grant) begin
        granted_valid <= 1'b1;
      end else if (start) begin
        granted_valid <= 1'b0;
      end
      for (int i = 0; i < N; i++) begin
        if (start & start_pick[i]) begin
          last_start <= INDEX_W'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_grant) begin
      granted_frame <= frame_grant_value;
    end
  end

  // waiting entries start in turn after the last one started
  assign after_last = ~((N'(2) << last_start) - N'(1));

  assign start_pick = ((wait_mask & after_last) != '0) ? lowest(wait_mask & after_last) : lowest(wait_mask);
  assign start = granted_valid & ~slot_busy & (|wait_mask);

  // commit notice, one outstanding
  assign commit_send = ~commit_outstanding & (|notify_mask);
  assign commit_pick = lowest(notify_mask);
  assign commit_taken = commit_outstanding & commit_ack;

  always_ff @(posedge clk) begin
    retire_last <= (retire_interval < 16'd4) ? 16'd3 : retire_interval - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      commit_outstanding <= 1'b0;
    end else begin
      commit_req <= commit_send;
      commit_outstanding <= commit_send | (commit_outstanding & ~commit_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_send) begin
      commit_entry <= commit_pick;
      commit_tag <= pick_tag;
      commit_set <= pick_set;
      commit_frame <= pick_frame;
    end
  end

  always_comb begin
    pick_tag = '0;
    pick_set = '0;
    pick_frame = '0;
    for (int i = 0; i < N; i++) begin
      pick_tag = pick_tag | (commit_pick[i] ? entry_tag[i] : '0);
      pick_set = pick_set | (commit_pick[i] ? entry_set[i] : '0);
      pick_frame = pick_frame | (commit_pick[i] ? entry_frame[i] : '0);
    end
  end

  // entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_rst_n;
    logic page_clk;
    logic frame_clk;
    logic page_write;
    logic frame_write;
    logic ack_here;
    logic [TAG_W-1:0] tag_q;
    logic [SET_W-1:0] set_q;
    logic [FRAME_W-1:0] frame_q;

    assign page_write = allocate & alloc_pick[i];
    assign frame_write = start & start_pick[i];
    assign ack_here = commit_taken & commit_entry[i];

    // a committed entry is outside a core reset alone, so its gates stay shut and its page and
    // frame registers, which have no reset, keep their values
    assign entry_rst_n = rst_n | (local_mask[i] & ~table_clear);

    clock_gate u_page_gate (
      .clk        (clk),
      .enable     (page_write),
      .rst_n      (entry_rst_n),
      .test_enable(test_enable),
      .gated_clk  (page_clk)
    );

    clock_gate u_frame_gate (
      .clk        (clk),
      .enable     (frame_write),
      .rst_n      (entry_rst_n),
      .test_enable(test_enable),
      .gated_clk  (frame_clk)
    );

    always_ff @(posedge page_clk) begin
      tag_q <= request_tag;
      set_q <= request_set;
    end

    always_ff @(posedge frame_clk) begin
      frame_q <= granted_frame;
    end

    assign entry_tag[i] = tag_q;
    assign entry_set[i] = set_q;
    assign entry_frame[i] = frame_q;

    // committed entries live through a core reset unless the table is cleared
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        if (table_clear || !local_mask[i]) begin
          state[i] <= ENTRY_FREE;
        end
      end else begin
        unique case (state[i])
          ENTRY_FREE: begin
            if (page_write) begin
              state[i] <= ENTRY_WAIT;
            end
          end
          ENTRY_WAIT: begin
            if (frame_write) begin
              state[i] <= ENTRY_COPY;
            end
          end
          ENTRY_COPY: begin
            if (commit) begin
              state[i] <= ENTRY_NOTIFY;
            end else if (abort) begin
              state[i] <= ENTRY_DRAIN;
            end
          end
          ENTRY_DRAIN: begin
            if (release_drain) begin
              state[i] <= ENTRY_FREE;
            end
          end
          ENTRY_NOTIFY: begin
            if (ack_here) begin
              state[i] <= ENTRY_RETIRE;
            end
          end
          ENTRY_RETIRE: begin
            if (retire_done[i]) begin
              state[i] <= ENTRY_FREE;
            end
          end
          default: begin
            state[i] <= ENTRY_FREE;
          end
        endcase
      end
    end

    // count up and compare with the live setting, since a core reset returns the setting to its
    // reset value until the programmed one arrives again during the counter clear
    always_ff @(posedge clk) begin
      if (ack_here || (!rst_n && retire_mask[i])) begin
        retire_count[i] <= '0;
      end else if (retire_mask[i]) begin
        retire_count[i] <= retire_count[i] + 1'b1;
      end
    end

    // way state change owed to the counter bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_pending[i] <= 1'b0;
      end else if (page_write || (commit && copy_mask[i]) || (release_drain && drain_mask[i]) || retire_done[i]) begin
        way_pending[i] <= 1'b1;
      end else if (update_loaded[i]) begin
        way_pending[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (page_write) begin
        way_kind[i] <= UPDATE_MIGRATING;
      end else if (commit && copy_mask[i]) begin
        way_kind[i] <= UPDATE_MIGRATED;
      end else if (release_drain && drain_mask[i]) begin
        way_kind[i] <= UPDATE_ABORT;
      end else if (retire_done[i]) begin
        way_kind[i] <= UPDATE_RETIRE;
      end
    end
  end

  // way updates, one register per bank
  for (genvar b = 0; b < 2; b++) begin : g_update
    logic [N-1:0] owed;
    logic [1:0] owed_kind;
    logic [SET_W-1:0] owed_set;
    logic [TAG_W-1:0] owed_tag;

    for (genvar i = 0; i < N; i++) begin : g_owed
      assign owed[i] = way_pending[i] & (entry_set[i][0] == 1'(b));
    end

    assign update_pick[b] = lowest(owed);
    assign update_load[b] = (~update_valid[b] | update_taken[b]) & (|owed);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[b] <= 1'b0;
      end else begin
        update_valid[b] <= update_load[b] | (update_valid[b] & ~update_taken[b]);
      end
    end

    always_comb begin
      owed_kind = '0;
      owed_set = '0;
      owed_tag = '0;
      for (int i = 0; i < N; i++) begin
        owed_kind = owed_kind | (update_pick[b][i] ? way_kind[i] : '0);
        owed_set = owed_set | (update_pick[b][i] ? entry_set[i] : '0);
        owed_tag = owed_tag | (update_pick[b][i] ? entry_tag[i] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (update_load[b]) begin
        update_kind[b] <= way_update_t'(owed_kind);
        update_addr[b] <= owed_set[SET_W-1:1];
        update_tag[b] <= owed_tag;
      end
    end
  end

  assign update_loaded = (update_load[0] ? update_pick[0] : '0) | (update_load[1] ? update_pick[1] : '0);

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (slot_mask & (slot_mask - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !held_valid || alloc_valid == 2'b00);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !next_valid || copying);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !copying || pass == '0 || (pending & ~redo) == '0);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !issue || !outstanding[next_line]);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !line_done || outstanding[line_done_line]);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !frame_grant || frame_pending);

endmodule
