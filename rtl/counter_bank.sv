module counter_bank
  import pme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic migrate_enable,
  input  logic [COUNT_W-1:0] threshold,
  input  logic access_valid,
  input  logic [COUNTER_ADDR_W-1:0] access_addr,
  input  logic [TAG_W-1:0] access_tag,
  output logic access_taken,
  input  logic decay_valid,
  input  logic [COUNTER_ADDR_W-1:0] decay_addr,
  output logic decay_taken,
  input  logic update_valid,
  input  way_update_t update_kind,
  input  logic [COUNTER_ADDR_W-1:0] update_addr,
  input  logic [TAG_W-1:0] update_tag,
  output logic update_taken,
  output logic alloc_valid,
  output logic [COUNTER_ADDR_W-1:0] alloc_addr,
  output logic [TAG_W-1:0] alloc_tag,
  output logic clearing,
  output logic sram_ce,
  output logic sram_we,
  output logic [COUNTER_ADDR_W-1:0] sram_addr,
  output logic [1:0][63:0] sram_write_data,
  input  logic [1:0][63:0] sram_read_data
);

  typedef enum logic [2:0] {
    OP_COUNT = 3'd0,
    OP_DECAY = 3'd1,
    OP_MIGRATING = 3'd2,
    OP_ABORT = 3'd3,
    OP_RETIRE = 3'd4,
    OP_MIGRATED = 3'd5
  } op_t;

  logic [COUNT_W-1:0] trigger_level;
  logic [COUNTER_ADDR_W-1:0] clear_addr;
  logic [2:0] issued;
  logic issue_ok;
  logic select;
  op_t select_kind;
  logic [COUNTER_ADDR_W-1:0] select_addr;
  logic [TAG_W-1:0] select_tag;

  logic read_valid;
  op_t read_kind;
  logic [COUNTER_ADDR_W-1:0] read_addr;
  logic [TAG_W-1:0] read_tag;

  logic capture_valid;
  op_t capture_kind;
  logic [COUNTER_ADDR_W-1:0] capture_addr;
  logic [TAG_W-1:0] capture_tag;

  logic compute_valid;
  op_t compute_kind;
  logic [COUNTER_ADDR_W-1:0] compute_addr;
  logic [TAG_W-1:0] compute_tag;
  logic [1:0][63:0] compute_word;
  logic forward;

  logic written_valid;
  logic [COUNTER_ADDR_W-1:0] written_addr;

  counter_way_t [WAYS-1:0] ways;
  counter_way_t [WAYS-1:0] next_ways;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_counting;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_over;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] lowest_count;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0][WAYS-1:0] count_le;
  logic hit;
  logic hit_over;
  logic can_allocate;
  logic alloc_request;

  // threshold 0 acts as 1; a count c reaches the threshold on its next record when c >= threshold - 1
  always_ff @(posedge clk) begin
    trigger_level <= (threshold == '0) ? '0 : threshold - 1'b1;
  end

  // clear all words after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      clearing <= (clear_addr != '1);
    end
  end

  // op select
  // an op reads one cycle after its select and writes four cycles after it, so a select
  // must not follow one in the last cycle (one forwarding source) or three cycles back (port)
  assign issue_ok = ~clearing & ~hold & ~issued[0] & ~issued[2];
  assign update_taken = issue_ok & update_valid;
  assign access_taken = issue_ok & ~update_valid & access_valid;
  assign decay_taken = issue_ok & ~update_valid & ~access_valid & decay_valid;
  assign select = update_taken | access_taken | decay_taken;

  always_comb begin
    select_addr = decay_addr;
    select_tag = access_tag;
    select_kind = OP_DECAY;
    if (update_valid) begin
      select_addr = update_addr;
      select_tag = update_tag;
      unique case (update_kind)
        UPDATE_MIGRATING: select_kind = OP_MIGRATING;
        UPDATE_ABORT: select_kind = OP_ABORT;
        UPDATE_MIGRATED: select_kind = OP_MIGRATED;
        default: select_kind = OP_RETIRE;
      endcase
    end else if (access_valid) begin
      select_addr = access_addr;
      select_kind = OP_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      issued <= {issued[1:0], select};
      read_valid <= select;
      capture_valid <= read_valid;
      compute_valid <= capture_valid;
    end
  end

  // op pipeline
  always_ff @(posedge clk) begin
    if (select) begin
      read_kind <= select_kind;
      read_addr <= select_addr;
      read_tag <= select_tag;
    end
    if (read_valid) begin
      capture_kind <= read_kind;
      capture_addr <= read_addr;
      capture_tag <= read_tag;
    end
    if (capture_valid) begin
      compute_kind <= capture_kind;
      compute_addr <= capture_addr;
      compute_tag <= capture_tag;
      compute_word <= forward ? sram_write_data : sram_read_data;
    end
  end

  // the read missed the write of the op selected two cycles earlier, whose word is still in
  // the write data register; no later write can be loaded before this op computes
  assign forward = written_valid & (written_addr == capture_addr);
  assign ways = compute_word;

  // way compare
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_valid[w] = (ways[w].state != WAY_INVALID);
    assign way_counting[w] = (ways[w].state == WAY_COUNTING);
    assign way_match[w] = way_valid[w] & (ways[w].tag == compute_tag);
    assign way_over[w] = (ways[w].count >= trigger_level);
    for (genvar v = 0; v < WAYS; v++) begin : g_pair
      assign count_le[w][v] = (ways[w].count <= ways[v].count);
    end
  end

  // replacement: first invalid way, else the counting way with the lowest count
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_invalid[w] = ~way_valid[w];
      lowest_count[w] = way_counting[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          first_invalid[w] = first_invalid[w] & way_valid[v];
          lowest_count[w] = lowest_count[w] & (~way_counting[v] | ~count_le[v][w]);
        end else if (v > w) begin
          lowest_count[w] = lowest_count[w] & (~way_counting[v] | count_le[w][v]);
        end
      end
    end
  end

  assign hit = |way_match;
  assign hit_over = |(way_match & way_counting & way_over);
  assign can_allocate = ~hit & ((|(~way_valid)) | (|way_counting));
  assign victim = hit ? '0 : ((|(~way_valid)) ? first_invalid : lowest_count);

  // modify
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next_ways[w] = ways[w];
      unique case (compute_kind)
        OP_COUNT: begin
          if (way_match[w] & way_counting[w]) begin
            if (ways[w].count != '1) begin
              next_ways[w].count = ways[w].count + 1'b1;
            end
          end else if (victim[w]) begin
            next_ways[w].state = WAY_COUNTING;
            next_ways[w].count = COUNT_W'(1);
            next_ways[w].tag = compute_tag;
          end
        end
        OP_DECAY: begin
          if (way_counting[w]) begin
            next_ways[w].count = ways[w].count >> 1;
          end
        end
        OP_MIGRATING: begin
          if (way_match[w]) begin
            next_ways[w].state = WAY_MIGRATING;
          end
        end
        OP_MIGRATED: begin
          if (way_match[w]) begin
            next_ways[w].state = WAY_MIGRATED;
          end
        end
        OP_ABORT: begin
          if (way_match[w]) begin
            next_ways[w].state = WAY_COUNTING;
            next_ways[w].count = '0;
          end
        end
        default: begin
          if (way_match[w]) begin
            next_ways[w].state = WAY_INVALID;
            next_ways[w].count = '0;
          end
        end
      endcase
    end
  end

  assign alloc_request = compute_valid & (compute_kind == OP_COUNT) & migrate_enable &
                         (hit_over | (can_allocate & (trigger_level == '0)));

  // SRAM port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      sram_ce <= clearing | compute_valid | select;
      sram_we <= clearing | compute_valid;
      if (clearing | compute_valid) begin
        written_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      sram_addr <= clear_addr;
      sram_write_data <= '0;
      written_addr <= clear_addr;
    end else if (compute_valid) begin
      sram_addr <= compute_addr;
      sram_write_data <= next_ways;
      written_addr <= compute_addr;
    end else if (select) begin
      sram_addr <= select_addr;
    end
  end

  // allocation request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_request;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_request) begin
      alloc_addr <= compute_addr;
      alloc_tag <= compute_tag;
    end
  end

  // protocol checks
  logic checks_on;

  assertion_enable u_checks (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(compute_valid && select));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !compute_valid || ((way_match & (way_match - 1'b1)) == '0));

endmodule
