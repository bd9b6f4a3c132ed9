module copy_engine_tb;
  import pme_pkg::*;

  localparam int RESPONSE_LATENCY = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic [SLICES-1:0] rd_valid;
  logic [SLICES-1:0][LINE_W-1:0] rd_line;
  logic [SLICES-1:0][TAG_W-1:0] rd_tag;
  logic [SLICES-1:0][SET_W-1:0] rd_set;
  logic [SLICES-1:0][FRAME_W-1:0] rd_frame;
  logic [SLICES-1:0] rd_credit;
  logic [SLICES-1:0] line_done;
  logic [SLICES-1:0][LINE_W-1:0] line_done_line;
  logic link_req_valid;
  logic link_req_ready;
  logic [PAGE_W-1:0] link_req_page;
  logic [LINE_W-1:0] link_req_line;
  logic [LINK_TAG_W-1:0] link_req_tag;
  logic link_rsp_valid;
  logic link_rsp_ready;
  logic [LINK_TAG_W-1:0] link_rsp_tag;
  logic link_rsp_beat;
  logic [BEAT_W-1:0] link_rsp_data;
  logic local_wr_valid;
  logic [FRAME_W-1:0] local_wr_frame;
  logic [LINE_W-1:0] local_wr_line;
  logic local_wr_beat;
  logic [BEAT_W-1:0] local_wr_data;
  logic local_wr_credit;
  logic stage_write;
  logic [1:0] stage_write_slot;
  logic stage_write_beat;
  logic [LINE_W-1:0] stage_write_line;
  logic [BEAT_W-1:0] stage_write_data;
  logic stage_read;
  logic [1:0] stage_read_slot;
  logic stage_read_beat;
  logic [LINE_W-1:0] stage_read_line;
  logic [BEAT_W-1:0] stage_read_data;
  logic draining;
  logic [2*SLICES-1:0] all_zeros;
  logic [2*SLICES-1:0] all_ones;

  copy_engine u_copy_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .rd_valid        (rd_valid),
    .rd_line         (rd_line),
    .rd_tag          (rd_tag),
    .rd_set          (rd_set),
    .rd_frame        (rd_frame),
    .rd_credit       (rd_credit),
    .line_done       (line_done),
    .line_done_line  (line_done_line),
    .link_req_valid  (link_req_valid),
    .link_req_ready  (link_req_ready),
    .link_req_page   (link_req_page),
    .link_req_line   (link_req_line),
    .link_req_tag    (link_req_tag),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_ready  (link_rsp_ready),
    .link_rsp_tag    (link_rsp_tag),
    .link_rsp_beat   (link_rsp_beat),
    .link_rsp_data   (link_rsp_data),
    .local_wr_valid  (local_wr_valid),
    .local_wr_frame  (local_wr_frame),
    .local_wr_line   (local_wr_line),
    .local_wr_beat   (local_wr_beat),
    .local_wr_data   (local_wr_data),
    .local_wr_credit (local_wr_credit),
    .stage_write     (stage_write),
    .stage_write_slot(stage_write_slot),
    .stage_write_beat(stage_write_beat),
    .stage_write_line(stage_write_line),
    .stage_write_data(stage_write_data),
    .stage_read      (stage_read),
    .stage_read_slot (stage_read_slot),
    .stage_read_beat (stage_read_beat),
    .stage_read_line (stage_read_line),
    .stage_read_data (stage_read_data),
    .draining        (draining)
  );

  staging_buffer u_staging_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .write         (stage_write),
    .write_slot    (stage_write_slot),
    .write_beat    (stage_write_beat),
    .write_line    (stage_write_line),
    .write_data    (stage_write_data),
    .read          (stage_read),
    .read_slot     (stage_read_slot),
    .read_beat     (stage_read_beat),
    .read_line     (stage_read_line),
    .read_data     (stage_read_data),
    .bist_select   (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     ('0),
    .bist_data     (1'b0),
    .bist_all_zeros(all_zeros),
    .bist_all_ones (all_ones)
  );

  function automatic logic [BEAT_W-1:0] line_data(logic [PAGE_W-1:0] page, int line, int beat, int pass);
    logic [BEAT_W-1:0] data;
    for (int word = 0; word < BEAT_W / 32; word++) begin
      data[32*word +: 32] = page[31:0] ^ (32'(line) << 8) ^ (32'(beat) << 15) ^ (32'(pass) << 20)
                          ^ (32'(word) * 32'h1357_9bdf);
    end
    return data;
  endfunction

  function automatic logic [PAGE_W-1:0] page_for_slot(int slot, int seed);
    logic [PAGE_W-1:0] page;
    logic [10:0] hash;
    page = PAGE_W'(seed) * PAGE_W'(33'h1_2345_6789) + PAGE_W'(seed);
    hash = page[10:0] ^ page[21:11] ^ page[32:22];
    page[10:9] = page[10:9] ^ hash[10:9] ^ 2'(slot);
    return page;
  endfunction

  // slice models: each reads the lines of its queue under request credits
  logic [PAGE_W-1:0] slot_page [SLICES];
  logic [FRAME_W-1:0] slot_frame [SLICES];
  int slot_pass [SLICES];
  int read_queue [SLICES][$];
  int credits [SLICES];
  int reads_issued [SLICES][LINES];
  int lines_done [SLICES][LINES];
  int issue_seen [SLICES][LINES];
  bit slices_enabled = 1'b0;

  always @(posedge clk) begin
    for (int slot = 0; slot < SLICES; slot++) begin
      rd_valid[slot] <= 1'b0;
      if (!rst_n) begin
        credits[slot] = RD_CREDITS;
      end else begin
        if (rd_credit[slot]) begin
          credits[slot] = credits[slot] + 1;
        end
        if (slices_enabled && credits[slot] > 0 && read_queue[slot].size() > 0) begin
          int line;
          logic [10:0] hash;
          line = read_queue[slot].pop_front();
          hash = slot_page[slot][10:0] ^ slot_page[slot][21:11] ^ slot_page[slot][32:22];
          rd_valid[slot] <= 1'b1;
          rd_line[slot] <= LINE_W'(line);
          rd_tag[slot] <= slot_page[slot][32:11];
          rd_set[slot] <= hash[8:0];
          rd_frame[slot] <= slot_frame[slot];
          credits[slot] = credits[slot] - 1;
          reads_issued[slot][line]++;
          issue_seen[slot][line] = cycle + 1;
        end
      end
      if (line_done[slot]) begin
        lines_done[slot][line_done_line[slot]]++;
        if (lines_done[slot][line_done_line[slot]] > reads_issued[slot][line_done_line[slot]]) begin
          $error("slot %0d line %0d done more often than read", slot, line_done_line[slot]);
          errors++;
        end
      end
    end
  end

  // link model: requests are answered in a chosen order after a latency
  typedef enum {ORDER_ARRIVAL, ORDER_EVEN_FIRST, ORDER_RANDOM} order_t;

  order_t order = ORDER_ARRIVAL;
  int even_batch = 64;
  int pending_tag [$];
  int pending_time [$];
  int pending_pass [$];
  logic [PAGE_W-1:0] pending_page [$];
  int response_tag = -1;
  int response_beat = 0;
  int response_pass = 0;
  logic [PAGE_W-1:0] response_page;
  bit link_ready_random = 1'b0;
  int link_requests = 0;
  int link_beats = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  bit link_deliver = 1'b1;
  int shortest_issue = 1000;

  function automatic int choose_response();
    int choice;
    choice = -1;
    if (order == ORDER_ARRIVAL) begin
      if (pending_tag.size() > 0 && cycle - pending_time[0] >= RESPONSE_LATENCY) begin
        choice = 0;
      end
    end else if (order == ORDER_EVEN_FIRST) begin
      if (pending_tag.size() >= even_batch
          || (pending_tag.size() > 0 && cycle - pending_time[pending_tag.size() - 1] > 200)) begin
        choice = 0;
        for (int index = 0; index < pending_tag.size(); index++) begin
          if (pending_tag[index] % 2 == 0) begin
            choice = index;
            break;
          end
        end
      end
    end else begin
      if (pending_tag.size() > 0 && cycle - pending_time[0] >= RESPONSE_LATENCY && $urandom_range(3) != 0) begin
        choice = $urandom_range(pending_tag.size() - 1);
      end
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    link_req_ready <= link_ready_random ? 1'($urandom_range(1)) : 1'b1;
    if (link_req_valid && link_req_ready) begin
      int slot;
      int line;
      slot = int'(link_req_tag[7:6]);
      line = int'(link_req_tag[5:0]);
      link_requests++;
      if (link_req_line != link_req_tag[5:0] || link_req_page != slot_page[slot]) begin
        $error("link request with tag %h names the wrong page or line", link_req_tag);
        errors++;
      end
      if (cycle - issue_seen[slot][line] < shortest_issue) begin
        shortest_issue = cycle - issue_seen[slot][line];
      end
      if (cycle - issue_seen[slot][line] < 4) begin
        $error("slot %0d line %0d reached link_req %0d cycles after its marking", slot, line,
               cycle - issue_seen[slot][line]);
        errors++;
      end
      pending_tag.push_back(int'(link_req_tag));
      pending_time.push_back(cycle);
      pending_pass.push_back(slot_pass[slot]);
      pending_page.push_back(link_req_page);
    end

    if (link_rsp_valid && link_rsp_ready) begin
      link_beats++;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
    end
    if (!link_rsp_valid || link_rsp_ready) begin
      if (response_tag >= 0 && response_beat == 0) begin
        response_beat = 1;
      end else begin
        int choice;
        response_tag = -1;
        choice = link_deliver ? choose_response() : -1;
        if (choice >= 0) begin
          response_tag = pending_tag[choice];
          response_pass = pending_pass[choice];
          response_page = pending_page[choice];
          response_beat = 0;
          pending_tag.delete(choice);
          pending_time.delete(choice);
          pending_pass.delete(choice);
          pending_page.delete(choice);
        end
      end
      link_rsp_valid <= response_tag >= 0;
      link_rsp_tag <= LINK_TAG_W'(response_tag);
      link_rsp_beat <= 1'(response_beat);
      link_rsp_data <= line_data(response_page, response_tag % LINES, response_beat, response_pass);
    end
  end

  // local memory model: checks every write and returns credits in order
  int credit_time [$];
  int credit_delay = 6;
  bit credit_hold = 1'b0;
  int writes = 0;
  int last_write_cycle = -1;
  int outstanding_writes = 0;

  always @(posedge clk) begin
    local_wr_credit <= 1'b0;
    if (local_wr_valid) begin
      int slot;
      slot = -1;
      for (int index = 0; index < SLICES; index++) begin
        if (slot_frame[index] == local_wr_frame) begin
          slot = index;
        end
      end
      writes++;
      last_write_cycle = cycle;
      outstanding_writes++;
      credit_time.push_back(cycle);
      if (slot < 0) begin
        $error("local write to unknown frame %h", local_wr_frame);
        errors++;
      end else if (local_wr_data !== line_data(slot_page[slot], local_wr_line, local_wr_beat, slot_pass[slot])) begin
        $error("local write of slot %0d line %0d beat %0d carries wrong data", slot, local_wr_line, local_wr_beat);
        errors++;
      end
      if (outstanding_writes > LOCAL_CREDITS) begin
        $error("more than %0d local writes without credit", LOCAL_CREDITS);
        errors++;
      end
    end
    if (!credit_hold && credit_time.size() > 0 && cycle - credit_time[0] >= credit_delay) begin
      void'(credit_time.pop_front());
      local_wr_credit <= 1'b1;
      outstanding_writes--;
    end
  end

  int cycles_out_of_reset = 0;

  always @(posedge clk) begin
    cycles_out_of_reset <= rst_n ? cycles_out_of_reset + 1 : 0;
    if (rst_n && draining && (link_req_valid || local_wr_valid)) begin
      $error("read or local write during the drain interval");
      errors++;
    end
    if (cycles_out_of_reset > 1 && !link_rsp_ready) begin
      $error("link_rsp_ready low out of reset");
      errors++;
    end
  end

  task automatic start_page(int slot, int seed, int pass);
    slot_page[slot] = page_for_slot(slot, seed);
    slot_frame[slot] = FRAME_W'(24'h10_0000 + seed * 16 + slot);
    slot_pass[slot] = pass;
    for (int line = 0; line < LINES; line++) begin
      read_queue[slot].push_back(line);
    end
  endtask

  task automatic clear_counts();
    for (int slot = 0; slot < SLICES; slot++) begin
      for (int line = 0; line < LINES; line++) begin
        reads_issued[slot][line] = 0;
        lines_done[slot][line] = 0;
      end
    end
  endtask

  task automatic wait_done(int slot_mask, int limit, string name);
    int start;
    bit complete;
    start = cycle;
    do begin
      @(posedge clk);
      complete = 1'b1;
      for (int slot = 0; slot < SLICES; slot++) begin
        if (slot_mask[slot]) begin
          for (int line = 0; line < LINES; line++) begin
            if (lines_done[slot][line] != reads_issued[slot][line] || read_queue[slot].size() > 0) begin
              complete = 1'b0;
            end
          end
        end
      end
    end while (!complete && cycle - start < limit);
    if (!complete) begin
      $error("%s: lines not done after %0d cycles", name, limit);
      errors++;
    end else begin
      $display("%s: done in %0d cycles", name, cycle - start);
    end
  endtask

  task automatic reset_and_drain();
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (draining) begin
      @(posedge clk);
    end
  endtask

  initial begin
    rd_valid = '0;
    link_rsp_valid = 1'b0;
    local_wr_credit = 1'b0;
    for (int slot = 0; slot < SLICES; slot++) begin
      slot_frame[slot] = '1;
      slot_pass[slot] = 0;
    end
    clear_counts();
    reset_and_drain();
    slices_enabled = 1'b1;

    // one page at full response rate
    start_page(0, 1, 0);
    begin
      int beats_before;
      beats_before = link_beats;
      first_beat_cycle = -1;
      wait_done(4'b0001, 2000, "single page");
      if (link_beats - beats_before != 2 * LINES) begin
        $error("single page: %0d response beats", link_beats - beats_before);
        errors++;
      end
      $display("single page: first to last response beat %0d cycles, last local write %0d cycles after it",
               last_beat_cycle - first_beat_cycle + 1, last_write_cycle - last_beat_cycle);
      if (last_beat_cycle - first_beat_cycle + 1 > 2 * LINES) begin
        $error("single page: response beats took more than %0d cycles", 2 * LINES);
        errors++;
      end
      if (last_write_cycle - last_beat_cycle > 16) begin
        $error("single page: local writes fell behind the responses");
        errors++;
      end
    end

    // four pages, even lines first, with a redo pass on a few lines
    order = ORDER_EVEN_FIRST;
    clear_counts();
    for (int slot = 0; slot < SLICES; slot++) begin
      start_page(slot, 10 + slot, 0);
    end
    wait_done(4'b1111, 6000, "even lines first");
    for (int slot = 0; slot < SLICES; slot++) begin
      slot_pass[slot] = 1;
      read_queue[slot].push_back(9);
      read_queue[slot].push_back(40 + slot);
    end
    even_batch = 2;
    wait_done(4'b1111, 2000, "redo pass");

    // random order with random link_req_ready and credits held back
    order = ORDER_RANDOM;
    link_ready_random = 1'b1;
    clear_counts();
    for (int slot = 0; slot < SLICES; slot++) begin
      start_page(slot, 20 + slot, 0);
    end
    credit_hold = 1'b1;
    repeat (600) @(posedge clk);
    if (outstanding_writes != LOCAL_CREDITS) begin
      $error("credits held back: %0d writes issued, expected %0d", outstanding_writes, LOCAL_CREDITS);
      errors++;
    end
    credit_hold = 1'b0;
    credit_delay = 13;
    wait_done(4'b1111, 8000, "out of order, credits held back");
    link_ready_random = 1'b0;

    // core reset with reads in flight: late responses and credits are dropped in the drain
    order = ORDER_ARRIVAL;
    clear_counts();
    credit_hold = 1'b1;
    for (int slot = 0; slot < SLICES; slot++) begin
      start_page(slot, 30 + slot, 0);
    end
    repeat (150) @(posedge clk);
    slices_enabled = 1'b0;
    link_deliver = 1'b0;
    for (int slot = 0; slot < SLICES; slot++) begin
      read_queue[slot].delete();
    end
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    link_deliver = 1'b1;
    credit_hold = 1'b0;
    begin
      int writes_before;
      writes_before = writes;
      repeat (DRAIN_CYCLES - 100) @(posedge clk);
      if (pending_tag.size() != 0 || response_tag >= 0) begin
        $error("drain: the link still holds %0d old responses", pending_tag.size());
        errors++;
      end
      if (writes != writes_before) begin
        $error("drain: %0d local writes from dropped responses", writes - writes_before);
        errors++;
      end
    end
    while (draining) begin
      @(posedge clk);
    end
    clear_counts();
    slices_enabled = 1'b1;
    for (int slot = 0; slot < SLICES; slot++) begin
      start_page(slot, 40 + slot, 0);
    end
    wait_done(4'b1111, 4000, "after drain");

    $display("shortest time from marking to link_req: %0d cycles", shortest_issue);
    if (errors == 0) begin
      $display("copy_engine_tb: 1 passed, 0 failed");
    end else begin
      $display("copy_engine_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("copy_engine_tb: 0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
