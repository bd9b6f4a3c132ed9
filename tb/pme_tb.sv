`timescale 1ns/1ps
module pme_tb;
  import pme_ref_pkg::*;
  import pme_bench_pkg::*;

  // register offsets
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_DECAY = 8'h08;
  localparam logic [7:0] ADDR_REDO = 8'h0c;
  localparam logic [7:0] ADDR_RETIRE = 8'h10;
  localparam logic [7:0] ADDR_FRAME_PUSH = 8'h14;
  localparam logic [7:0] ADDR_POOL_COUNT = 8'h18;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h1c;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h20;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h24;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h2c;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam real PCLK_PERIOD = 10.0;
  localparam int VIRUS_MIN_BEATS = 2800;

  // clocks
  real period_ns;
  logic clk_core;
  logic pclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // pclk is offset so that its edges never meet those of clk_core at the default period
  // a run may lengthen each low phase of pclk by pclk_slip_ns, so that pclk drifts against clk_core
  real pclk_slip_ns = 0.0;

  initial begin
    pclk = 1'b0;
    #0.317;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      if (!pclk && pclk_slip_ns > 0.0) begin
        #(pclk_slip_ns);
      end
    end
  end

  // pins
  logic rst_core_n;
  logic presetn;
  logic access0_valid;
  logic access0_ready;
  logic [32:0] access0_page;
  logic [5:0] access0_line;
  logic access0_store;
  logic [3:0] access0_tag;
  logic access1_valid;
  logic access1_ready;
  logic [32:0] access1_page;
  logic [5:0] access1_line;
  logic access1_store;
  logic [3:0] access1_tag;
  logic verdict0_valid;
  logic [1:0] verdict0_code;
  logic [3:0] verdict0_tag;
  logic [23:0] verdict0_frame;
  logic verdict1_valid;
  logic [1:0] verdict1_code;
  logic [3:0] verdict1_tag;
  logic [23:0] verdict1_frame;
  logic link_req_valid;
  logic link_req_ready;
  logic [32:0] link_req_page;
  logic [5:0] link_req_line;
  logic [7:0] link_req_tag;
  logic link_rsp_valid;
  logic link_rsp_ready;
  logic [7:0] link_rsp_tag;
  logic link_rsp_beat;
  logic [255:0] link_rsp_data;
  logic local_wr_valid;
  logic [23:0] local_wr_frame;
  logic [5:0] local_wr_line;
  logic local_wr_beat;
  logic [255:0] local_wr_data;
  logic local_wr_credit;
  logic remap_valid;
  logic remap_ready;
  logic [32:0] remap_page;
  logic [23:0] remap_frame;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  pme dut (
    .clk_core        (clk_core),
    .pclk            (pclk),
    .rst_core_n      (rst_core_n),
    .presetn         (presetn),
    .access0_valid   (access0_valid),
    .access0_ready   (access0_ready),
    .access0_page    (access0_page),
    .access0_line    (access0_line),
    .access0_store   (access0_store),
    .access0_tag     (access0_tag),
    .access1_valid   (access1_valid),
    .access1_ready   (access1_ready),
    .access1_page    (access1_page),
    .access1_line    (access1_line),
    .access1_store   (access1_store),
    .access1_tag     (access1_tag),
    .verdict0_valid  (verdict0_valid),
    .verdict0_code   (verdict0_code),
    .verdict0_tag    (verdict0_tag),
    .verdict0_frame  (verdict0_frame),
    .verdict1_valid  (verdict1_valid),
    .verdict1_code   (verdict1_code),
    .verdict1_tag    (verdict1_tag),
    .verdict1_frame  (verdict1_frame),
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
    .remap_valid     (remap_valid),
    .remap_ready     (remap_ready),
    .remap_page      (remap_page),
    .remap_frame     (remap_frame),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // environment
  string test_name;
  int seed;
  pme_random random;
  pme_model model;
  pme_access_agent access;
  pme_link_agent link;
  pme_local_agent local_memory;
  pme_mmu_agent mmu;
  pme_scoreboard board;

  int cycle;
  event cycle_done;
  bit taken0;
  bit taken1;
  bit rsp_taken;
  bit remap_taken;
  int next_frame;
  bit trace;
  real watchdog_ns;
  real apb_start_ns;
  real apb_end_ns;
  real core_reset_ns;
  bit ready_prev;
  int ready_rise;
  bit ready_rise_offered;
  bit core_reset_due;
  bit core_release_due;

  initial begin
    cycle = 0;
    core_reset_due = 1'b0;
    core_release_due = 1'b0;
    taken0 = 1'b0;
    taken1 = 1'b0;
    rsp_taken = 1'b0;
    remap_taken = 1'b0;
    next_frame = 24'h000100;
    ready_prev = 1'b0;
    ready_rise = -1;
    ready_rise_offered = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "throughput";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    model = new();
    access = new(random);
    link = new(random);
    local_memory = new(random);
    mmu = new(random);
    board = new(model, access, link, local_memory, mmu);
  end

  // inputs start known
  initial begin
    rst_core_n = 1'b0;
    presetn = 1'b0;
    access0_valid = 1'b0;
    access0_page = '0;
    access0_line = '0;
    access0_store = 1'b0;
    access0_tag = '0;
    access1_valid = 1'b0;
    access1_page = '0;
    access1_line = '0;
    access1_store = 1'b0;
    access1_tag = '0;
    link_req_ready = 1'b0;
    link_rsp_valid = 1'b0;
    link_rsp_tag = '0;
    link_rsp_beat = 1'b0;
    link_rsp_data = '0;
    local_wr_credit = 1'b0;
    remap_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
  end

  // one step a cycle: agents drive for the next edge, then the monitor sees what that edge transfers
  always @(negedge clk_core) begin
    logic [1:0] lane0_code;
    page_t lane0_page;
    bit lane0_valid;
    pme_log::now = cycle;
    board.resets(rst_core_n, presetn, cycle);

    // a core reset falls and rises here, ahead of the agents, so that the edge after this one is
    // the first to see the new level and the endpoint withdraws a random 0 to 3 edges later
    if (core_reset_due) begin
      rst_core_n = 1'b0;
      core_reset_due = 1'b0;
      board.fall_edge = cycle;
      access.withdraw_edge = cycle + random.below(4);
    end
    if (core_release_due) begin
      rst_core_n = 1'b1;
      core_release_due = 1'b0;
    end
    access.step(taken0, taken1, rst_core_n !== 1'b1, cycle);
    link.step(rsp_taken, cycle);
    local_memory.step(cycle);
    mmu.step(remap_valid === 1'b1, remap_taken, access.pending(remap_page) || board.awaiting(remap_page), cycle);
    access0_valid = access.valid[0];
    access0_page = access.current[0].page;
    access0_line = access.current[0].line;
    access0_store = access.current[0].store;
    access0_tag = access.tag[0];
    access1_valid = access.valid[1];
    access1_page = access.current[1].page;
    access1_line = access.current[1].line;
    access1_store = access.current[1].store;
    access1_tag = access.tag[1];
    link_req_ready = link.req_ready;
    link_rsp_valid = link.rsp_valid;
    link_rsp_tag = link.rsp_tag;
    link_rsp_beat = link.rsp_beat;
    link_rsp_data = link.rsp_data;
    local_wr_credit = local_memory.credit;
    remap_ready = mmu.ready;

    board.levels(access0_ready, access1_ready, verdict0_valid, verdict1_valid, link_req_valid,
                 link_rsp_ready, local_wr_valid, remap_valid, mbist_done, cycle);
    lane0_code = 2'd0;
    lane0_page = '0;
    lane0_valid = 1'b0;
    board.verdict(0, verdict0_valid, verdict0_code, verdict0_tag, verdict0_frame, cycle, lane0_code, lane0_page, lane0_valid);
    board.verdict(1, verdict1_valid, verdict1_code, verdict1_tag, verdict1_frame, cycle, lane0_code, lane0_page, lane0_valid);

    taken0 = access0_valid && access0_ready === 1'b1;
    taken1 = access1_valid && access1_ready === 1'b1;
    if (access0_ready === 1'b1 && !ready_prev) begin
      ready_rise = cycle;
      ready_rise_offered = access0_valid;
    end
    ready_prev = access0_ready === 1'b1;
    if (board.started) begin
      board.watch(0, rst_core_n, access0_valid, access0_page, access0_line, access0_store, access0_tag, taken0, cycle);
      board.watch(1, rst_core_n, access1_valid, access1_page, access1_line, access1_store, access1_tag, taken1, cycle);
      if (taken0) begin
        board.accept(0, access0_page, access0_line, access0_store, access0_tag, cycle);
      end
      if (taken1) begin
        board.accept(1, access1_page, access1_line, access1_store, access1_tag, cycle);
      end
    end

    board.link_request(link_req_valid, link_req_ready, link_req_page, link_req_line, link_req_tag, cycle);
    rsp_taken = link_rsp_valid && link_rsp_ready === 1'b1;
    board.link_response(link_rsp_valid, link_rsp_ready, link_rsp_tag, link_rsp_beat, link_rsp_data, cycle);
    board.local_write(local_wr_valid, local_wr_frame, local_wr_line, local_wr_beat, local_wr_data, cycle);
    board.local_credit(local_wr_credit, cycle);
    board.remap(remap_valid, remap_ready, remap_page, remap_frame, cycle);
    remap_taken = remap_valid === 1'b1 && remap_ready;

    if (trace) begin
      if (link_req_valid === 1'b1 && link_req_ready) begin
        $display("trace %0d: link read page %h line %0d tag %h", cycle, link_req_page, link_req_line, link_req_tag);
      end
      if (rsp_taken) begin
        $display("trace %0d: link beat tag %h beat %0d", cycle, link_rsp_tag, link_rsp_beat);
      end
      if (local_wr_valid === 1'b1) begin
        $display("trace %0d: local write frame %h line %0d beat %0d", cycle, local_wr_frame, local_wr_line, local_wr_beat);
      end
      if (local_wr_credit) begin
        $display("trace %0d: credit", cycle);
      end
      if (cycle % 500 == 0) begin
        $display("trace %0d: ready %b valid %b%b", cycle, access0_ready, access0_valid, access1_valid);
      end
      if (verdict0_valid === 1'b1 || verdict1_valid === 1'b1) begin
        $display("trace %0d: verdicts %b %0d %h  %b %0d %h", cycle, verdict0_valid, verdict0_code, verdict0_frame,
                 verdict1_valid, verdict1_code, verdict1_frame);
      end
      if (taken0 || taken1) begin
        $display("trace %0d: accept %b %h %0d %b  %b %h %0d %b", cycle, taken0, access0_page, access0_line, access0_store,
                 taken1, access1_page, access1_line, access1_store);
      end
      if (remap_valid === 1'b1) begin
        $display("trace %0d: remap page %h frame %h ready %b", cycle, remap_page, remap_frame, remap_ready);
      end
    end

    cycle++;
    -> cycle_done;
  end

  // watchdog
  initial begin
    watchdog_ns = 200000.0;
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    $display("BENCH ERROR watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish(0);
  end

  // bench tasks
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic apb_cycle();
    @(negedge pclk);
  endtask

  // one transfer; the master gives up when presetn falls
  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit completed);
    int wait_count;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    apb_cycle();
    if (presetn !== 1'b1) begin
      return;
    end
    apb_start_ns = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_cycle();
    apb_penable = 1'b1;
    wait_count = 0;

    // pready seen at a falling edge is what the next rising edge samples
    while (1) begin
      if (presetn !== 1'b1) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_end_ns = $realtime;
        read_data = apb_prdata;
        error = apb_pslverr === 1'b1;
        completed = 1'b1;
        if ($isunknown({apb_pslverr, write ? 32'h0 : apb_prdata})) begin
          pme_log::error($sformatf("APB transfer to %h completes with unknown data or error", address));
        end
        break;
      end
      wait_count++;
      if (wait_count > 400) begin
        pme_log::error($sformatf("APB transfer to %h never completes", address));
        break;
      end
      apb_cycle();
    end
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit completed;
    if (address == ADDR_FRAME_PUSH) begin
      model.pool.push_back(data[23:0]);
    end
    apb_transfer(1'b1, address, data, unused, error, completed);
    if (completed && error != expect_error) begin
      pme_log::error($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    end
    note_write(address, data, error, completed);
  endtask

  // the model learns what the register file passed to the core
  function automatic void note_write(logic [7:0] address, logic [31:0] data, bit error, bit completed);
    int index;
    if (address == ADDR_FRAME_PUSH) begin
      int found [$];
      found = model.pool.find_last_index(x) with (x == int'(data[23:0]));
      if (error || !completed) begin
        if (found.size() > 0 && error) begin
          model.pool.delete(found[0]);
        end
      end else if (found.size() == 0) begin
        model.pool.push_back(data[23:0]);
      end
      return;
    end
    if (address > ADDR_RETIRE || error || !completed) begin
      return;
    end
    index = address / 4;
    model.settings.write(index, data, cycle);
  endfunction

  task automatic apb_read(logic [7:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, data, error, completed);
    if (completed && error != expect_error) begin
      pme_log::error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      pme_log::error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic push_frames(int count);
    repeat (count) begin
      apb_write(ADDR_FRAME_PUSH, next_frame);
      next_frame++;
    end
  endtask

  task automatic configure(int threshold, int retire, int redo, int decay);
    apb_write(ADDR_THRESHOLD, threshold);
    apb_write(ADDR_RETIRE, retire);
    apb_write(ADDR_REDO, redo);
    apb_write(ADDR_DECAY, decay);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (access0_ready !== 1'b1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (access0_ready !== 1'b1) begin
      pme_log::error($sformatf("access ready still low %0d cycles on", limit));
    end
  endtask

  // power-up asserts both resets together
  task automatic power_up();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(100 * period_ns + 10 * PCLK_PERIOD);
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(2);
    rst_core_n = 1'b1;
    wait_cycles(CLEAR_CYCLES);
    wait_ready(200);
    model.settings.defaults(cycle - CLEAR_CYCLES);
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    core_reset_due = 1'b1;
    wait_cycles(1);
    core_reset_ns = $realtime;
    wait_cycles(cycles - 1);
    core_release_due = 1'b1;
    wait_cycles(1);
    pme_log::note("core reset released");
  endtask

  // the next transfer may start at once, since the slave holds pready low until it leaves reset
  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    model.settings.defaults(cycle);
  endtask

  task automatic both_resets();
    core_reset_due = 1'b1;
    wait_cycles(1);
    presetn = 1'b0;
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        core_release_due = 1'b1;
        wait_cycles(1);
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
          end
    join
    model.settings.defaults(cycle);
  endtask

  // a first access is offered on both lanes before ready returns, so it goes in the first ready cycle
  task automatic check_first_access(string which, int from);
    int limit;
    limit = 0;
    while (ready_rise < from && limit < 4000) begin
      wait_cycles(1);
      limit++;
    end
    if (ready_rise < from) begin
      pme_log::error($sformatf("%s: access ready never returned", which));
    end else if (!ready_rise_offered) begin
      pme_log::error($sformatf("%s: no access was offered in the first ready cycle", which));
    end
  endtask

  task automatic migrate(page_t page, int count, int line = 0, bit store = 1'b0);
    for (int i = 0; i < count; i++) begin
      access.push(i % 2, page, (line + i) % LINES, store);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(access.idle() && link.outstanding() == 0 && local_memory.due.size() == 0
                               && remap_valid !== 1'b1 && link_req_valid !== 1'b1 && copying() == 0)) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(32);
  endtask

  // the model's entry of a page, read without touching a missing one
  function automatic pme_entry entry_of(page_t page);
    if (!model.entries.exists(page)) begin
      return null;
    end
    return model.entries[page];
  endfunction

  function automatic int entry_state(page_t page);
    pme_entry entry;
    entry = entry_of(page);
    if (entry == null) begin
      return -1;
    end
    return entry.state;
  endfunction

  function automatic int entry_reads(page_t page, int line);
    pme_entry entry;
    entry = entry_of(page);
    if (entry == null) begin
      return 0;
    end
    return entry.reads[line];
  endfunction

  function automatic int entry_pass0(page_t page);
    pme_entry entry;
    entry = entry_of(page);
    if (entry == null) begin
      return 0;
    end
    return entry.pass0_next;
  endfunction

  function automatic int entry_writes(page_t page);
    pme_entry entry;
    entry = entry_of(page);
    if (entry == null) begin
      return 0;
    end
    return entry.writes;
  endfunction

  function automatic int entry_frame(page_t page);
    pme_entry entry;
    entry = entry_of(page);
    if (entry == null) begin
      return -1;
    end
    return entry.frame;
  endfunction

  function automatic int copying();
    int result;
    result = 0;
    foreach (model.entries[page]) begin
      if (model.entries[page].state == ENTRY_TRACKED && model.entries[page].tracked_time >= 0
          && !model.entries[page].off_slot
          && !(model.abort_possible(model.entries[page], cycle) && !model.commit_possible(model.entries[page], cycle))) begin
        result++;
      end
    end
    return result;
  endfunction

  // only notices after the first from ones count, so that a page copied again needs a new notice
  task automatic wait_remap(page_t page, int limit, string what, int from = 0);
    int waited;
    int seen;
    waited = 0;
    seen = from;
    while (waited < limit) begin
      for (int i = seen; i < board.remapped.size(); i++) begin
        if (board.remapped[i] == page) begin
          return;
        end
      end
      wait_cycles(1);
      waited++;
    end
    pme_log::error($sformatf("%s: no remap notice for page %h within %0d cycles", what, page, limit));
  endtask

  function automatic page_t page_in(int slice);
    return make_page(slice, random.below(SETS), random.next());
  endfunction

  task automatic check_counts(string what);
    wait_idle(20000);
    model.settle_aborts(cycle);
    expect_register(ADDR_COMMIT_COUNT, 32'hffffffff, model.commits, {what, " commit count"});
    expect_register(ADDR_ABORT_COUNT, 32'hffffffff, model.aborts, {what, " abort count"});
  endtask

  task automatic finish();
    access.mode = GEN_OFF;
    wait_idle(30000);
    board.final_checks(cycle);
    $display("bench: %s: %0d accesses, %0d verdicts, %0d offered again, %0d withdrawn, %0d link beats, %0d local writes, %0d notices, %0d commits, %0d aborts",
             test_name, board.accepted, board.verdicts, board.retries, board.withdrawn, link.responses, board.local_writes,
             board.notices, model.commits, model.aborts);
    if (pme_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", pme_log::errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // runs
  task automatic wait_until(int when);
    while (cycle < when) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_entry(page_t page, int limit, string what);
    int waited;
    waited = 0;
    while (entry_state(page) != ENTRY_TRACKED && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      pme_log::error($sformatf("%s: page %h never started copying", what, page));
    end
  endtask

  task automatic wait_notice(page_t page, int limit, string what);
    int waited;
    waited = 0;
    while (!(remap_valid === 1'b1 && remap_page == page) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      pme_log::error($sformatf("%s: no notice offered for page %h", what, page));
    end
  endtask

  // flags read by forked threads live in the module, not in a task frame
  bit feeding;
  bit storing;

  // sets taken by directed cases, so that each case starts from empty ways
  bit used_set [SLICES][SETS];

  function automatic int fresh_set(int slice, int bank);
    int set;
    set = random.below(SETS / 2) * 2 + bank;
    while (used_set[slice][set]) begin
      set = (set + 2) % SETS;
    end
    used_set[slice][set] = 1'b1;
    return set;
  endfunction

  function automatic page_t fresh_page(int slice, int bank);
    return make_page(slice, fresh_set(slice, bank), random.next());
  endfunction

  task automatic count_records(page_t page, int count);
    for (int i = 0; i < count; i++) begin
      access.push(0, page, i % LINES, 1'b0);
    end
  endtask

  // records still queued are counted under the setting in force when they leave the queue
  task automatic set_threshold(int threshold);
    while (!access.idle()) begin
      wait_cycles(1);
    end
    wait_cycles(64);
    apb_write(ADDR_THRESHOLD, threshold);
    wait_cycles(2 * CONFIG_LATENCY);
  endtask

  task automatic top_up_frames(int level);
    logic [31:0] count;
    apb_read(ADDR_POOL_COUNT, count);
    if (count[4:0] < level) begin
      push_frames(level - count[4:0]);
    end
  endtask

  task automatic wait_remaps(page_t pages [$], int limit, string what, int from = 0);
    foreach (pages[i]) begin
      wait_remap(pages[i], limit, what, from);
    end
  endtask

  // notices for all pages with the pool kept filled; no load is sent, so a page must enter the
  // table with the record that reaches the threshold
  task automatic wait_remaps_fed(page_t pages [$], int limit, string what, int from);
    int waited;
    int open;
    waited = 0;
    open = pages.size();
    while (open > 0 && waited < limit) begin
      open = 0;
      foreach (pages[i]) begin
        open++;
        for (int k = from; k < board.remapped.size(); k++) begin
          if (board.remapped[k] == pages[i]) begin
            open--;
            break;
          end
        end
      end
      top_up_frames(12);
      wait_cycles(100);
      waited += 100;
    end
    wait_remaps(pages, 1, what, from);
  endtask

  // a load to every page that is still copying, so that its verdict shows the commit; the pool is
  // kept filled meanwhile
  task automatic wait_committed(page_t pages [$], int limit, string what);
    int waited;
    int open;
    while (!access.idle()) begin
      wait_cycles(1);
    end
    wait_cycles(32);
    waited = 0;
    open = pages.size();
    while (open > 0 && waited < limit) begin
      open = 0;
      foreach (pages[i]) begin
        if (entry_state(pages[i]) == ENTRY_ELIGIBLE || entry_state(pages[i]) == ENTRY_TRACKED) begin
          access.push(i % 2, pages[i], 0, 1'b0);
          open++;
        end
      end
      top_up_frames(12);
      wait_cycles(100);
      waited += 100;
    end
    if (open > 0) begin
      pme_log::error($sformatf("%s: %0d pages not committed after %0d cycles", what, open, limit));
    end
  endtask

  task automatic feed_frames(int level);
    logic [31:0] count;
    while (feeding) begin
      apb_read(ADDR_POOL_COUNT, count);
      if (feeding && count[4:0] < level) begin
        push_frames(2);
      end
      wait_cycles(64);
    end
  endtask

  task automatic run_throughput();
    int start;
    int window;
    watchdog_ns = 60000.0;
    power_up();
    access.mode = GEN_UNIFORM;
    access.rate = 100;
    access.store_percent = 25;
    wait_cycles(1000);
    board.accepted_window = 0;
    start = cycle;
    wait_cycles(8000);
    window = cycle - start;
    $display("FIGURE access_rate_milli %0d", board.accepted_window * 1000 / window);
  endtask

  // pages that reach the threshold together or repeatedly are entered once each
  task automatic entry_request_cases();
    page_t pages [$];
    page_t even_page;
    page_t odd_page;
    set_threshold(4);

    // records past the threshold arrive before the way is written as migrating
    for (int i = 0; i < 4; i++) begin
      pages.push_back(fresh_page(0, i % 2));
      for (int k = 0; k < 16; k++) begin
        access.push(k % 2, pages[i], k, 1'b0);
      end
    end
    wait_remaps(pages, 4000, "records past the threshold");
    wait_idle(4000);

    // both banks reach the threshold in one cycle, with set and tag bits all ones and then all zeros
    for (int pattern = 0; pattern < 2; pattern++) begin
      pages.delete();
      even_page = make_page(0, pattern ? 0 : 510, pattern ? 22'h000000 : 22'h3fffff);
      odd_page = make_page(0, pattern ? 1 : 511, pattern ? 22'h000000 : 22'h3fffff);
      used_set[0][page_set(even_page)] = 1'b1;
      used_set[0][page_set(odd_page)] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        access.push(0, even_page, k, 1'b0);
        access.push(1, odd_page, k, 1'b0);
      end
      pages.push_back(even_page);
      pages.push_back(odd_page);
      wait_remaps(pages, 4000, "both banks at the threshold in one cycle");
      wait_idle(4000);
    end
  endtask

  // a missing page takes the counting way with the lowest count; each way in turn is the lowest,
  // and the three pages left must still reach the threshold with their own counts
  task automatic lowest_count_cases();
    page_t ways [4][5];
    page_t pages [$];
    int set;
    set_threshold(8);
    for (int bank = 0; bank < 2; bank++) begin
      pages.delete();
      for (int w = 0; w < 4; w++) begin
        set = fresh_set(w, bank);
        for (int i = 0; i < 5; i++) begin
          ways[w][i] = make_page(w, set, random.next());
        end
        for (int i = 0; i < 4; i++) begin
          count_records(ways[w][i], (i == w) ? 1 : 2);
        end
        count_records(ways[w][4], 8);
        pages.push_back(ways[w][4]);
        for (int i = 0; i < 4; i++) begin
          if (i != w) begin
            count_records(ways[w][i], 6);
            pages.push_back(ways[w][i]);
          end
        end
      end
      wait_remaps(pages, 6000, "new page in a set of four counting ways");
      wait_idle(4000);
      top_up_frames(16);
    end
  endtask

  // ways above the lowest counting way are migrating with lower counts, which makes them no candidates
  task automatic migrating_way_cases();
    page_t ways [3][5];
    page_t pages [$];
    int slice;
    int set;
    for (int bank = 0; bank < 2; bank++) begin
      pages.delete();
      mmu.hold = 1'b1;
      set_threshold(2);
      for (int w = 0; w < 3; w++) begin
        slice = (bank == 0) ? w : 3 - w;
        set = fresh_set(slice, bank);
        for (int i = 0; i < 5; i++) begin
          ways[w][i] = make_page(slice, set, random.next());
        end
        for (int i = 0; i < 4; i++) begin
          count_records(ways[w][i], (i > w) ? 2 : 1);
          if (i > w) begin
            pages.push_back(ways[w][i]);
          end
        end
      end
      set_threshold(64);
      for (int w = 0; w < 3; w++) begin
        for (int i = 0; i <= w; i++) begin
          count_records(ways[w][i], (i == w) ? 4 : 5);
        end
        count_records(ways[w][4], 1);
      end
      set_threshold(2);
      for (int w = 0; w < 3; w++) begin
        count_records(ways[w][4], 1);
        pages.push_back(ways[w][4]);
      end
      wait_cycles(100);
      mmu.hold = 1'b0;
      wait_remaps(pages, 6000, "new page beside migrating ways");
      wait_idle(4000);
      top_up_frames(16);
    end
  endtask

  // a queue that stays full: every record of a page must still be counted
  task automatic full_queue_case();
    page_t pages [$];
    set_threshold(8);
    for (int i = 0; i < 6; i++) begin
      pages.push_back(fresh_page(0, 1));
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 6; i++) begin
        access.push(0, pages[i], k, 1'b0);
        access.push(1, make_page(1 + (i + k) % 3, random.below(SETS), random.next()), k, 1'b0);
      end
    end
    wait_remaps(pages, 6000, "pages counted through a full queue");
    wait_idle(4000);
  endtask

  // sets whose addresses hold every bit both ways, reserved for the decay case
  function automatic int decay_set(int pattern, int bank);
    return {pattern ? 8'haa : 8'h55, bank[0]};
  endfunction

  // a sweep halves every counting way, so the record that would have reached the threshold does not
  task automatic decay_case();
    page_t pages [$];
    set_threshold(8);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          for (int way = 0; way < WAYS; way++) begin
            pages.push_back(make_page(slice, decay_set(pattern, bank), random.next()));
            count_records(pages[pages.size() - 1], 7);
          end
        end
      end
    end
    while (!access.idle()) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    apb_write(ADDR_DECAY, 1000);
    wait_cycles(6000);
    foreach (pages[i]) begin
      access.push(i % 2, pages[i], 7, 1'b0);
    end
    wait_cycles(400);
    apb_write(ADDR_DECAY, 0);
    wait_cycles(200);
  endtask

  task automatic run_latency();
    page_t page;
    watchdog_ns = 120000.0;
    power_up();
    configure(4, 16, 4, 0);
    push_frames(16);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        used_set[slice][decay_set(0, bank)] = 1'b1;
        used_set[slice][decay_set(1, bank)] = 1'b1;
      end
    end
    entry_request_cases();
    top_up_frames(16);
    lowest_count_cases();
    migrating_way_cases();
    full_queue_case();
    decay_case();
    set_threshold(4);
    access.mode = GEN_UNIFORM;
    access.rate = 25;
    page = page_in(0);
    migrate(page, 4);
    for (int i = 0; i < 40; i++) begin
      wait_cycles(40);
      access.push(i % 2, page, i % LINES, i % 3 == 0);
    end
    wait_cycles(500);
    $display("FIGURE verdict_latency_cycles %0d", board.worst_latency);
  endtask

  // one page at full response rate, in order and even lines first
  task automatic run_copy();
    page_t page;
    int span;
    int worst;
    watchdog_ns = 150000.0;
    power_up();
    configure(4, 4, 4, 0);
    push_frames(4);
    link.latency_min = 20;
    link.latency_max = 20;
    local_memory.latency_min = 4;
    local_memory.latency_max = 4;
    worst = 0;
    for (int variant = 0; variant < 2; variant++) begin
      link.order = (variant == 0) ? ORDER_FIFO : ORDER_EVEN_FIRST;
      link.first_beat = -1;
      board.first_write = -1;
      page = page_in(variant);
      migrate(page, 4);
      wait_remap(page, 4000, "copy");
      span = link.last_beat - link.first_beat + 1;
      $display("bench: copy %s: response beats from cycle %0d to %0d, local writes from %0d to %0d",
               (variant == 0) ? "in order" : "even lines first", link.first_beat, link.last_beat,
               board.first_write, board.last_write);
      if (link.responses != 128 * (variant + 1)) begin
        pme_log::error($sformatf("copy took %0d response beats, expected 128", link.responses - 128 * variant));
      end
      if (board.last_write > link.last_beat + 16) begin
        pme_log::error($sformatf("local writes end %0d cycles after the last response beat, more than 16",
                                 board.last_write - link.last_beat));
      end
      if (span > worst) begin
        worst = span;
      end
      wait_cycles(100);
    end
    $display("FIGURE page_copy_cycles %0d", worst);

    apb_write(ADDR_RETIRE, 100);
    full_table_round(0, 100);
    full_table_round(1, 100);
    start_order_case();
  endtask

  // the pages of a full table: one round in each bank, the second with every set and tag bit flipped
  function automatic page_t table_page(int round, int slice, int index);
    logic [7:0] address;
    logic [21:0] tag;
    address = 8'h55 ^ 8'(index);
    tag = 22'h2aaaaa ^ 22'(index * 5);
    if (round != 0) begin
      address = ~address;
      tag = ~tag;
    end
    used_set[slice][{address, round[0]}] = 1'b1;
    return make_page(slice, {address, round[0]}, tag);
  endfunction

  // every slice fills its table, each page with records past the threshold; the notices are held
  // until all have committed, the entries are probed at the end of their retire intervals, and
  // each page then needs exactly the threshold of records to come back
  task automatic full_table_round(int round, int retire);
    page_t pages [$];
    page_t page;
    pme_entry entry;
    int from;
    int waited;
    int open;
    mmu.hold = 1'b1;
    mmu.latency_min = 10;
    mmu.latency_max = 10;
    for (int i = 0; i < MIG_ENTRIES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        page = table_page(round, slice, i);
        pages.push_back(page);
        for (int k = 0; k < 12; k++) begin
          access.push(k % 2, page, k, 1'b0);
        end
      end
    end
    from = board.remapped.size();
    wait_committed(pages, 12000, "full table with notices held");

    // counting stops so that the probes leave the freed ways invalid
    apb_write(ADDR_CTRL, 2);
    wait_cycles(2 * CONFIG_LATENCY);
    mmu.hold = 1'b0;
    waited = 0;
    open = pages.size();
    while (open > 0 && waited < 8000) begin
      open = 0;
      foreach (pages[i]) begin
        entry = entry_of(pages[i]);
        if (entry != null) begin
          open++;
          if (entry.state == ENTRY_RETIRE && cycle >= entry.handshake + retire - 10 && cycle <= entry.handshake + retire + 24) begin
            access.push(i % 2, pages[i], 1, 1'b0);
          end
        end
      end
      wait_cycles(1);
      waited++;
    end
    wait_remaps(pages, 100, "full table, notices released", from);
    if (open > 0) begin
      pme_log::error($sformatf("full table: %0d pages still in the table after their retire intervals", open));
    end

    // the retired ways are invalid, so the threshold of records enters each page again
    apb_write(ADDR_CTRL, 3);
    wait_cycles(2 * CONFIG_LATENCY);
    from = board.remapped.size();
    foreach (pages[i]) begin
      migrate(pages[i], 4);
    end
    wait_remaps_fed(pages, 12000, "full table entered again", from);
    wait_idle(4000);
  endtask

  // the tables stay full while pages retire and new ones enter, so every waiting page must get its
  // turn within the table's size
  task automatic start_order_case();
    page_t page;
    page_t pages [$];
    int from;
    int refills [SLICES];
    int due [SLICES][$];
    int seen;
    int total;
    int waited;
    mmu.latency_min = 2;
    mmu.latency_max = 2;
    apb_write(ADDR_RETIRE, 4);
    top_up_frames(16);
    feeding = 1'b1;
    fork
      feed_frames(8);
    join_none
    from = board.remapped.size();
    for (int i = 0; i < MIG_ENTRIES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        page = fresh_page(slice, i % 2);
        pages.push_back(page);
        migrate(page, 4);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      refills[slice] = 0;
    end
    seen = board.remapped.size();
    total = 0;
    waited = 0;
    while (total < 10 * SLICES && waited < 30000) begin

      // a load shows each new page waiting in the table
      if (waited % 64 == 32) begin
        foreach (pages[i]) begin
          if (entry_state(pages[i]) == ENTRY_ELIGIBLE) begin
            access.push(i % 2, pages[i], 1, 1'b0);
          end
        end
      end
      while (seen < board.remapped.size()) begin
        due[page_slice(board.remapped[seen])].push_back(cycle + 30);
        seen++;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (due[slice].size() > 0 && cycle >= due[slice][0] && refills[slice] < 10) begin
          void'(due[slice].pop_front());
          page = fresh_page(slice, refills[slice] % 2);
          pages.push_back(page);
          migrate(page, 4);
          refills[slice]++;
          total++;
        end
      end
      wait_cycles(1);
      waited++;
    end
    feeding = 1'b0;
    wait_cycles(400);
    wait_committed(pages, 20000, "pages that waited for the slot");
    wait_remaps(pages, 2000, "pages that waited for the slot", from);
    wait_idle(8000);
  endtask

  // two accesses a cycle over all slices and both banks, four copies at once, complementary beats
  task automatic run_virus();
    real start_ns;
    int busy;
    int beats;
    int accepted;
    int writes;
    watchdog_ns = 80000.0;
    power_up();
    configure(2, 4, 4, 0);
    push_frames(16);
    link.latency_min = 16;
    link.latency_max = 16;
    local_memory.latency_min = 4;
    local_memory.latency_max = 4;
    mmu.latency_min = 1;
    mmu.latency_max = 1;
    access.mode = GEN_VIRUS;
    access.rate = 100;
    access.hot_percent = 10;
    access.hot_burst = 2;
    access.store_percent = 25;
    for (int s = 0; s < SLICES; s++) begin
      access.new_hot(s, cycle);
    end
    feeding = 1'b1;
    fork
      feed_frames(10);
    join_none
    busy = 0;
    for (int i = 0; i < 3000 && busy < SLICES; i++) begin
      wait_cycles(1);
      busy = 0;
      for (int s = 0; s < SLICES; s++) begin
        busy += model.slot_busy[s] ? 1 : 0;
      end
    end
    wait_cycles(200);
    start_ns = $realtime;
    beats = link.responses;
    accepted = board.accepted;
    writes = board.local_writes;
    wait_cycles(3000);
    $display("FIGURE virus_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE virus_end_ns %0d", $rtoi($realtime));
    busy = 0;
    for (int s = 0; s < SLICES; s++) begin
      busy += model.slot_busy[s] ? 1 : 0;
    end
    $display("bench: virus window: %0d records accepted, %0d link beats and %0d local writes in %0d cycles, %0d slots busy at its end",
             board.accepted - accepted, link.responses - beats, board.local_writes - writes, 3000, busy);
    if (link.responses - beats < VIRUS_MIN_BEATS) begin
      pme_log::error($sformatf("virus window: %0d link response beats taken in 3000 cycles, the specification's minimum is %0d",
                               link.responses - beats, VIRUS_MIN_BEATS));
    end
    feeding = 1'b0;
    access.mode = GEN_OFF;
    wait_cycles(200);
  endtask

  task automatic run_resets();
    page_t migrating;
    page_t kept_retire;
    page_t kept_notify;
    page_t cleared;
    logic [31:0] pool_before;
    int release_cycle;
    watchdog_ns = 120000.0;
    power_up();
    configure(4, 64, 4, 0);
    push_frames(8);
    link.latency_min = 30;
    link.latency_max = 60;
    local_memory.latency_min = 3;
    local_memory.latency_max = 10;
    access.mode = GEN_UNIFORM;
    access.rate = 60;
    access.store_percent = 30;

    // core reset while a page copies
    migrating = page_in(1);
    migrate(migrating, 4);
    wait_entry(migrating, 3000, "before the core reset");
    while (entry_state(migrating) >= 0 && entry_pass0(migrating) < 16) begin
      wait_cycles(1);
    end
    access.rate = 100;
    core_reset();
    release_cycle = cycle;
    check_first_access("core reset alone", release_cycle);
    if (model.entries.exists(migrating)) begin
      pme_log::error("bench: the copying page survived the core reset in the model");
    end
    push_frames(4);
    access.rate = 60;
    migrate(migrating, 4, 0, 1'b1);
    wait_remap(migrating, 6000, "page copied again from line 0 after the core reset");

    // committed entries survive a core reset alone
    apb_write(ADDR_RETIRE, 3000);
    kept_retire = page_in(2);
    migrate(kept_retire, 4);
    wait_remap(kept_retire, 4000, "retire entry");
    mmu.hold = 1'b1;
    kept_notify = page_in(3);
    migrate(kept_notify, 4);
    wait_notice(kept_notify, 4000, "notify entry");
    access.push(0, kept_retire, 5, 1'b1);
    access.push(1, kept_notify, 6, 1'b1);
    wait_cycles(100);
    access.rate = 100;
    core_reset();
    release_cycle = cycle;
    check_first_access("core reset with committed entries", release_cycle);
    push_frames(4);
    access.rate = 60;
    access.push(0, kept_retire, 7, 1'b1);
    access.push(1, kept_notify, 8, 1'b1);
    access.push(0, kept_retire, 7, 1'b0);
    wait_cycles(100);
    mmu.hold = 1'b0;
    wait_remap(kept_notify, 4000, "notice offered again after the core reset");
    access.push(0, kept_retire, 9, 1'b1);
    access.push(1, kept_notify, 10, 1'b1);
    wait_cycles(100);

    // APB reset alone in traffic
    apb_read(ADDR_POOL_COUNT, pool_before);
    access.rate = 100;
    apb_reset();
    if (access0_ready !== 1'b1) begin
      pme_log::error("access ready fell with an APB reset alone");
    end
    expect_register(ADDR_CTRL, 32'h3, 32'h3, "APB reset");
    expect_register(ADDR_THRESHOLD, 32'hff, 64, "APB reset");
    expect_register(ADDR_DECAY, 32'hffffff, 65536, "APB reset");
    expect_register(ADDR_REDO, 32'hf, 4, "APB reset");
    expect_register(ADDR_RETIRE, 32'hffff, 64, "APB reset");
    expect_register(ADDR_POOL_COUNT, 32'h1f, pool_before, "pool across an APB reset");
    expect_register(ADDR_COMMIT_COUNT, 32'hffffffff, model.commits, "commits across an APB reset");
    access.rate = 60;
    configure(4, 3000, 4, 0);

    // both resets together clear committed entries as well
    cleared = page_in(0);
    migrate(cleared, 4);
    wait_remap(cleared, 4000, "entry before both resets");
    access.rate = 100;
    both_resets();
    release_cycle = cycle;
    check_first_access("both resets", release_cycle);
    configure(4, 64, 4, 0);
    access.rate = 60;
    access.push(0, cleared, 1, 1'b0);
    access.push(1, kept_retire, 2, 1'b0);
    wait_cycles(200);
    expect_register(ADDR_STATUS, 32'h1, 32'h0, "status after both resets");
    nested_reset();
    withdrawn_across_reset();
    committed_across_reset();
  endtask

  // lane 0 stores to one line in every cycle when the first core reset falls, and the second falls
  // during the counter clear while the oldest kept records are on offer; a queue that put the
  // records whose verdicts were cleared ahead of the withdrawn ones would reorder the stores
  task automatic nested_reset();
    page_t page;
    int stores;
    access.mode = GEN_UNIFORM;
    access.rate = 100;
    page = page_in(3);
    wait_ready(600);
    for (int i = 0; i < 8; i++) begin
      access.push(0, page, 3, 1'b1);
    end
    while (access.directed[0].size() > 5) begin
      wait_cycles(1);
    end
    core_reset();
    wait_cycles(100);
    stores = 0;
    foreach (board.owed[k]) begin
      if (board.owed[k].record.page == page && board.owed[k].record.store) begin
        stores++;
      end
    end
    if (!(access0_valid && access.again[0] && access1_valid && board.owed.size() >= 4 && stores >= 2)) begin
      pme_log::error($sformatf("bench: %0d records and %0d stores to the line kept at the second core reset, lanes %b%b",
                               board.owed.size(), stores, access1_valid, access0_valid));
    end
    core_reset();
    check_first_access("second core reset during the counter clear", cycle);
    access.rate = 60;
    wait_cycles(200);
  endtask

  // stores to one bank of one slice fill its queue, and the core reset falls while the ports are
  // not ready with a record on each lane and verdicts of the last records taken still due
  task automatic withdrawn_across_reset();
    int waited;
    int last;
    int earlier;
    access.mode = GEN_OFF;
    wait_idle(4000);
    for (int i = 0; i < 96; i++) begin
      access.push(i % 2, make_page(2, random.below(SETS / 2) * 2, random.next()), i % 4, 1'b1);
    end
    waited = 0;
    while (waited < 400) begin
      last = board.expected[1].size() - 1;
      if (access0_ready !== 1'b1 && access0_valid && access1_valid && last >= 0
          && board.expected[1][last].accepted >= cycle - 3) begin
        break;
      end
      wait_cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      pme_log::error("bench: the bank queue never held the access ports not ready with both lanes on offer");
    end
    earlier = board.withdrawn;
    core_reset();
    check_first_access("core reset with both lanes withdrawn", cycle);
    wait_idle(4000);
    if (board.withdrawn - earlier != 2) begin
      pme_log::error($sformatf("bench: %0d records withdrawn at the core reset, not 2", board.withdrawn - earlier));
    end
  endtask

  // a core reset clears the counters but keeps committed entries, so a committed page counts up
  // again and reaches the threshold while it is still in the table, and must not be entered twice;
  // the other entries abort first, which leaves them free for a second entry of the page
  task automatic committed_across_reset();
    page_t pages [$];
    page_t kept [$];
    bit stored [$];
    int from;
    int done;
    int waited;
    access.mode = GEN_OFF;
    wait_idle(4000);
    apb_write(ADDR_REDO, 0);
    apb_write(ADDR_RETIRE, 20000);
    wait_cycles(2 * CONFIG_LATENCY);
    top_up_frames(16);
    feeding = 1'b1;
    fork
      feed_frames(8);
    join_none
    for (int i = 0; i < MIG_ENTRIES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (i == MIG_ENTRIES - 1) begin
          kept.push_back(table_page(0, slice, i));
          migrate(kept[kept.size() - 1], 4);
        end else begin
          pages.push_back(table_page(0, slice, i));
          stored.push_back(1'b0);
          migrate(pages[pages.size() - 1], 4);
        end
      end
    end
    from = board.remapped.size();
    done = 0;
    waited = 0;
    while (done < pages.size() && waited < 30000) begin
      foreach (pages[i]) begin
        if (!stored[i] && entry_reads(pages[i], 0) > 0) begin
          access.push(0, pages[i], 0, 1'b1);
          stored[i] = 1'b1;
          done++;
        end
      end
      wait_cycles(1);
      waited++;
    end
    feeding = 1'b0;
    wait_cycles(400);
    wait_remaps_fed(kept, 12000, "page committed before the core reset", from);
    wait_idle(4000);
    model.settle_aborts(cycle);

    core_reset();
    wait_ready(600);
    push_frames(8);
    foreach (kept[i]) begin
      migrate(kept[i], 4);
    end
    wait_cycles(DRAIN_CYCLES + 600);
    foreach (kept[i]) begin
      access.push(i % 2, kept[i], 9, 1'b0);
    end
    wait_cycles(100);
    apb_write(ADDR_REDO, 4);
  endtask

  // resets in every cycle of a transfer to a core-side register
  task automatic run_reset_crossing();
    logic [31:0] data;
    logic [31:0] count;
    bit error;
    bit completed;
    watchdog_ns = 150000.0;
    power_up();

    // core-side registers answer with pslverr during a core reset, status does not
    fork
      core_reset();
      begin
        wait_cycles(20);
        expect_register(ADDR_STATUS, 32'h1, 32'h1, "status in a core reset");
        apb_read(ADDR_POOL_COUNT, data, 1'b1);
      end
    join
    wait_ready(600);

    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          if (offset % 2 == 0) begin
            model.pool.push_back(next_frame);
            apb_transfer(1'b1, ADDR_FRAME_PUSH, next_frame, data, error, completed);
            next_frame++;
          end else begin
            apb_transfer(1'b0, ADDR_POOL_COUNT, 32'h0, data, error, completed);
          end
        end
        begin
          repeat (offset) @(negedge pclk);
          repeat (random.below(8)) @(negedge clk_core);
          core_reset();
        end
      join

      // the pclk side may finish a transfer normally for up to 40 ns after the core reset is asserted
      if (!completed) begin
        pme_log::error($sformatf("transfer with a core reset in its cycle %0d never completed", offset));
      end else if (core_reset_ns > apb_start_ns && apb_end_ns > core_reset_ns + 4.0 * PCLK_PERIOD && !error) begin
        pme_log::error($sformatf("transfer in progress %0.1f ns into a core reset completed without pslverr",
                                 apb_end_ns - core_reset_ns));
      end else if (core_reset_ns > apb_end_ns + PCLK_PERIOD && error) begin
        pme_log::error("transfer that ended before the core reset completed with pslverr");
      end
      wait_ready(600);
      expect_register(ADDR_POOL_COUNT, 32'h1f, 0, "pool after a core reset in a transfer");
      push_frames(1);
      expect_register(ADDR_POOL_COUNT, 32'h1f, 1, "push after a core reset in a transfer");
    end

    for (int offset = 0; offset < 12; offset++) begin
      apb_read(ADDR_POOL_COUNT, count);
      fork
        apb_transfer(offset % 2, (offset % 2) ? ADDR_THRESHOLD : ADDR_POOL_COUNT, 32'd9, data, error, completed);
        begin
          repeat (offset) @(negedge pclk);
          apb_reset();
        end
      join
      expect_register(ADDR_THRESHOLD, 32'hff, 64, "threshold after an APB reset in a transfer");
      expect_register(ADDR_POOL_COUNT, 32'h1f, count, "pool after an APB reset in a transfer");
      if (count[4:0] < 12) begin
        push_frames(1);
        expect_register(ADDR_POOL_COUNT, 32'h1f, count[4:0] + 1, "push after an APB reset in a transfer");
      end
    end

    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          model.pool.push_back(next_frame);
          apb_transfer(1'b1, ADDR_FRAME_PUSH, next_frame, data, error, completed);
          next_frame++;
        end
        begin
          repeat (offset) @(negedge pclk);
          both_resets();
        end
      join
      wait_ready(600);
      expect_register(ADDR_POOL_COUNT, 32'h1f, 0, "pool after both resets in a transfer");
      push_frames(1);
      expect_register(ADDR_POOL_COUNT, 32'h1f, 1, "push after both resets in a transfer");
    end

    // traffic still works
    configure(4, 16, 4, 0);
    begin
      page_t page;
      page = page_in(2);
      wait_cycles(DRAIN_CYCLES);
      migrate(page, 4);
      wait_remap(page, 6000, "copy after the crossing resets");
    end
    register_phases();
  endtask

  // When the core period divides 10 ns, every read's response reaches its capture on the pclk
  // side the same number of clk_core edges after it was loaded. pclk runs an eighth of a core
  // period slow here, so that the reads meet every phase of clk_core.
  task automatic register_phases();
    logic [31:0] count;
    int pool;
    wait_idle(4000);
    model.settle_aborts(cycle);
    apb_read(ADDR_POOL_COUNT, count);
    pool = model.pool.size();
    if (count[4:0] != pool) begin
      pme_log::error($sformatf("register phases: POOL_COUNT reads %0d, the model holds %0d frames", count[4:0], pool));
    end
    pclk_slip_ns = period_ns / 8.0;
    for (int i = 0; i < 8; i++) begin
      expect_register(ADDR_POOL_COUNT, 32'h1f, pool, "POOL_COUNT with pclk drifting");
      expect_register(ADDR_COMMIT_COUNT, 32'hffffffff, model.commits, "COMMIT_COUNT with pclk drifting");
      expect_register(ADDR_ABORT_COUNT, 32'hffffffff, model.aborts, "ABORT_COUNT with pclk drifting");
      expect_register(ADDR_FRAME_PUSH, 32'hffffffff, 0, "FRAME_PUSH read with pclk drifting");
      expect_register(ADDR_BIST_CTRL, 32'hffffffff, 0, "BIST_CTRL with pclk drifting");
      expect_register(ADDR_BIST_FAIL, 32'hffffffff, 0, "BIST_FAIL with pclk drifting");
      if (pool < POOL_PUSH_LIMIT) begin
        push_frames(1);
        pool++;
      end
    end
    pclk_slip_ns = 0.0;
  endtask

  // reads and local writes in flight at a core reset, answered late
  task automatic run_drain();
    page_t page;
    int release_cycle;
    watchdog_ns = 100000.0;
    power_up();
    configure(4, 16, 4, 0);
    push_frames(4);
    link.latency_min = 400;
    link.latency_max = 1200;
    local_memory.latency_min = 300;
    local_memory.latency_max = 900;
    page = page_in(2);
    migrate(page, 4);
    while (board.local_writes < 6) begin
      wait_cycles(1);
    end
    core_reset();
    release_cycle = cycle;
    if (link.outstanding() == 0) begin
      pme_log::error("bench: no read was in flight at the core reset");
    end
    wait_cycles(CLEAR_CYCLES + 40);
    expect_register(ADDR_STATUS, 32'h6, 32'h4, "status in the drain interval");
    link.latency_min = 20;
    link.latency_max = 40;
    local_memory.latency_min = 3;
    local_memory.latency_max = 8;
    wait_until(release_cycle + DRAIN_CYCLES + 64);
    expect_register(ADDR_STATUS, 32'h7, 32'h0, "status after the drain interval");
    push_frames(4);
    migrate(page, 4);
    wait_remap(page, 5000, "same slot after the drain");

    // credits that come late in normal operation
    local_memory.latency_min = 150;
    local_memory.latency_max = 300;
    page = page_in(2);
    migrate(page, 4);
    wait_remap(page, 12000, "late credits");
  endtask

  task automatic bist_wait(int limit, string what, output int took);
    logic [31:0] data;
    int start;
    start = cycle;
    data = '0;
    while (!data[9] && cycle - start < limit) begin
      apb_read(ADDR_BIST_CTRL, data);
      if (data[8]) begin
        board.bist_busy = 1'b1;
      end
    end
    took = cycle - start;
    if (!data[9]) begin
      pme_log::error($sformatf("%s: BIST not done after %0d cycles", what, limit));
    end
    if (mbist_done !== 1'b1) begin
      pme_log::error($sformatf("%s: mbist_done low after the BIST ended", what));
    end
  endtask

  task automatic bist_check(bit fail, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(ADDR_BIST_CTRL, data);
    if (data[10] !== fail || data[9] !== 1'b1 || data[0] !== 1'b0) begin
      pme_log::error($sformatf("%s: BIST_CTRL %h", what, data));
    end
    if (mbist_fail !== fail) begin
      pme_log::error($sformatf("%s: mbist_fail %b, expected %b", what, mbist_fail, fail));
    end
    expect_register(ADDR_BIST_FAIL, 32'hffffffff, mask, what);
  endtask

  // the pin rises a little before a clk_core edge, which counts as edge 1
  task automatic pin_start(output int rise);
    wait_cycles(1);
    #(period_ns * 0.37);
    mbist_start = 1'b1;
    rise = cycle;
    wait_cycles(16);
    mbist_start = 1'b0;
  endtask

  task automatic pin_wait(int rise, int limit, string what);
    int start;
    start = cycle;
    while (mbist_done === 1'b1 && cycle - start < 64) begin
      wait_cycles(1);
    end
    board.bist_busy = mbist_done !== 1'b1;
    while (mbist_done !== 1'b1 && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (mbist_done !== 1'b1) begin
      pme_log::error($sformatf("%s: mbist_done not high after %0d cycles", what, limit));
    end else if (cycle - rise != BIST_PIN_EDGES) begin
      pme_log::error($sformatf("%s: mbist_done rose %0d edges after the pin, expected %0d", what, cycle - rise,
                               BIST_PIN_EDGES));
    end
  endtask

  task automatic run_bist();
    int took;
    int again;
    int rise;
    int set;
    page_t page;
    watchdog_ns = 100000.0;
    power_up();

    // counted words in every counter SRAM before the first run
    // a gated macro keeps its last word outside a read, so only a word unlike the march
    // background makes a compare there fail
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        set = fresh_set(slice, bank);
        for (int way = 0; way < WAYS; way++) begin
          count_records(make_page(slice, set, random.next()), 1);
        end
      end
    end
    while (!access.idle()) begin
      wait_cycles(1);
    end
    wait_cycles(100);

    apb_write(ADDR_BIST_CTRL, 1);
    bist_wait(20000, "BIST from APB", took);
    bist_check(1'b0, 0, "BIST from APB");

    // a start while it runs is ignored
    apb_write(ADDR_BIST_CTRL, 1);
    wait_cycles(took / 2);
    apb_write(ADDR_BIST_CTRL, 1);
    bist_wait(20000, "BIST with a second start", again);
    if (again + took / 2 > took + 200) begin
      pme_log::error($sformatf("a start while the BIST ran restarted it (%0d cycles, first run %0d)", again + took / 2, took));
    end
    bist_check(1'b0, 0, "BIST with a second start");

    pin_start(rise);
    pin_wait(rise, took + 400, "BIST from the pin");
    bist_check(1'b0, 0, "BIST from the pin");

    // mission traffic needs a core reset after the BIST
    core_reset();
    wait_ready(600);
    configure(4, 16, 4, 0);
    push_frames(2);
    access.mode = GEN_UNIFORM;
    access.rate = 50;
    wait_cycles(DRAIN_CYCLES);
    page = page_in(3);
    migrate(page, 4);
    wait_remap(page, 4000, "copy after the BIST");
  endtask

  task automatic run_bist_fault();
    int took;
    int rise;
    logic [31:0] mask;
    watchdog_ns = 100000.0;
    if (!$value$plusargs("bist_expect=%h", mask)) begin
      pme_log::error("bist_fault needs +bist_expect=MASK");
      mask = 0;
    end
    power_up();
    apb_write(ADDR_BIST_CTRL, 1);
    bist_wait(20000, "BIST with a stuck bit", took);
    bist_check(1'b1, mask, "BIST with a stuck bit");
    pin_start(rise);
    pin_wait(rise, took + 400, "BIST from the pin with a stuck bit");
    bist_check(1'b1, mask, "BIST from the pin with a stuck bit");
  endtask

  task automatic run_review();
    page_t page;
    pme_entry entry;
    int last_credit;
    watchdog_ns = 150000.0;
    power_up();
    configure(4, 200, 4, 0);
    push_frames(16);
    link.latency_min = 10;
    link.latency_max = 10;
    local_memory.latency_min = 40;
    local_memory.latency_max = 40;

    // R1: a store to a copied line in each cycle around the commit
    for (int offset = -4; offset <= 12; offset++) begin
      page = page_in((offset + 4) % SLICES);
      migrate(page, 4);
      wait_entry(page, 2000, "R1");
      while (entry_state(page) == ENTRY_TRACKED && entry_writes(page) < 2 * LINES) begin
        wait_cycles(1);
      end
      last_credit = local_memory.last_due;
      wait_until(last_credit + offset - 3);
      access.push(0, page, 9, 1'b1);
      wait_remap(page, 3000, "R1");
      if (model.pool.size() < 4) begin
        push_frames(4);
      end
    end

    // R2: the threshold-crossing access is a store, and stores stream while pass 0 marks lines
    local_memory.latency_min = 3;
    local_memory.latency_max = 3;
    for (int gap = 0; gap < 8; gap++) begin
      page = page_in(gap % SLICES);
      migrate(page, 3);
      access.push(1, page, 0, 1'b1);
      wait_cycles(gap);
      for (int i = 0; i < 48; i++) begin
        access.push(i % 2, page, (i / 2) % 8, 1'b1);
      end
      wait_remap(page, 4000, "R2");
      if (model.pool.size() < 4) begin
        push_frames(4);
      end
    end

    // R4: out-of-order responses, and a store while its line's read is outstanding
    link.order = ORDER_RANDOM;
    link.latency_min = 10;
    link.latency_max = 150;
    local_memory.latency_min = 3;
    local_memory.latency_max = 20;
    page = page_in(1);
    migrate(page, 4);
    wait_entry(page, 2000, "R4");
    while (entry_state(page) == ENTRY_TRACKED && entry_reads(page, 9) == 0) begin
      wait_cycles(1);
    end
    access.push(0, page, 9, 1'b1);
    wait_remap(page, 6000, "R4");
    if (entry_reads(page, 9) < 2) begin
      pme_log::error("R4: line 9 was stored during its read and not read again");
    end

    // stores in the retire interval go local and stay there
    access.push(0, page, 3, 1'b1);
    access.push(1, page, 4, 1'b1);
    wait_cycles(300);

    // a response beat that names no outstanding read is dropped
    link.inject({2'd3, 6'd5}, line_data(page_in(3), 5, 0, 99), cycle);
    link.inject({2'd3, 6'd5}, line_data(page_in(3), 5, 1, 99), cycle);
    wait_cycles(100);

    // random pages with stores, responses in any order
    access.mode = GEN_HOT;
    access.rate = 80;
    access.hot_percent = 10;
    access.store_percent = 30;
    for (int s = 0; s < SLICES; s++) begin
      access.new_hot(s, cycle);
    end
    feeding = 1'b1;
    fork
      feed_frames(6);
    join_none
    wait_cycles(6000);
    feeding = 1'b0;
    access.mode = GEN_OFF;

    // late credits
    wait_idle(20000);
    local_memory.latency_min = 200;
    local_memory.latency_max = 300;
    page = page_in(2);
    migrate(page, 4);
    wait_remap(page, 15000, "late credits");
    check_counts("review");
  endtask

  // with a redo limit of 0, one store after its line was read aborts a page, so every entry of
  // every slice aborts once; each way then counts from 0 and needs the threshold of records again
  task automatic abort_every_entry();
    page_t pages [$];
    bit stored [$];
    page_t page;
    int from;
    int done;
    int waited;
    link.latency_min = 20;
    link.latency_max = 20;
    local_memory.latency_min = 4;
    local_memory.latency_max = 4;
    top_up_frames(16);
    feeding = 1'b1;
    fork
      feed_frames(8);
    join_none
    for (int i = 0; i < MIG_ENTRIES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        page = fresh_page(slice, i % 2);
        pages.push_back(page);
        stored.push_back(1'b0);
        migrate(page, 4);
      end
    end
    done = 0;
    waited = 0;
    while (done < pages.size() && waited < 30000) begin
      foreach (pages[i]) begin
        if (!stored[i] && entry_reads(pages[i], 0) > 0) begin
          access.push(0, pages[i], 0, 1'b1);
          stored[i] = 1'b1;
          done++;
        end
      end
      wait_cycles(1);
      waited++;
    end
    if (done < pages.size()) begin
      pme_log::error($sformatf("abort in every entry: %0d pages were never read", pages.size() - done));
    end
    feeding = 1'b0;
    wait_idle(8000);
    model.settle_aborts(cycle);

    from = board.remapped.size();
    foreach (pages[i]) begin
      migrate(pages[i], 4);
    end
    wait_remaps_fed(pages, 20000, "pages counted again after their aborts", from);
  endtask

  task automatic run_abort();
    page_t hot;
    page_t first;
    page_t second;
    int expected_frame;
    watchdog_ns = 150000.0;
    power_up();
    configure(4, 16, 1, 0);
    push_frames(4);
    link.latency_min = 100;
    link.latency_max = 100;
    local_memory.latency_min = 50;
    local_memory.latency_max = 50;

    // R3: a store-hot page runs out of redo passes
    hot = page_in(0);
    migrate(hot, 4);
    wait_entry(hot, 2000, "R3");
    storing = 1'b1;
    fork
      while (storing) begin
        if (entry_reads(hot, 5) > 0 && access.idle()) begin
          access.push(0, hot, 5, 1'b1);
        end
        wait_cycles(40);
      end
    join_none
    while (model.aborts == 0 && cycle < 60000) begin
      wait_cycles(1);
    end
    storing = 1'b0;
    if (model.aborts != 1) begin
      pme_log::error("R3: the store-hot page never aborted");
    end else if (model.last_abort_passes != 2) begin
      pme_log::error($sformatf("R3: abort after %0d passes of line 5, the redo limit of 1 allows 2", model.last_abort_passes));
    end
    wait_idle(4000);
    expect_register(ADDR_ABORT_COUNT, 32'hffffffff, 1, "R3 abort count");
    expect_register(ADDR_POOL_COUNT, 32'h1f, 4, "R3 frame returned");

    // the way counts again from 0, and the frame returned at the tail of the pool
    expected_frame = model.pool[0];
    migrate(hot, 4);
    wait_remap(hot, 6000, "R3 page after its abort");
    if (entry_state(hot) >= 0 && entry_frame(hot) != expected_frame) begin
      pme_log::error($sformatf("R3: page copied to frame %h after the abort, the pool head was %h",
                               model.entries[hot].frame, expected_frame));
    end

    // an abort while local writes wait for credits, and a second page that takes the same frame
    core_reset();
    wait_ready(600);
    configure(4, 16, 0, 0);
    wait_cycles(DRAIN_CYCLES);
    push_frames(1);
    link.latency_min = 20;
    link.latency_max = 20;
    local_memory.latency_min = 300;
    local_memory.latency_max = 300;
    first = page_in(1);
    second = page_in(2);
    migrate(first, 4);
    wait_entry(first, 2000, "abort with credits");
    while (entry_state(first) >= 0 && entry_reads(first, 10) == 0) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    access.push(0, first, 10, 1'b1);
    migrate(second, 4);
    wait_remap(second, 10000, "second page in the aborted frame");
    if (model.aborts != 1) begin
      pme_log::error("the page stored after its read did not abort with a redo limit of 0");
    end
    abort_every_entry();
    check_counts("abort");
  endtask

  task automatic run_pool();
    page_t pages [SLICES];
    page_t page;
    int waited;
    logic [31:0] count;
    watchdog_ns = 150000.0;
    power_up();
    configure(4, 16, 4, 0);
    link.latency_min = 20;
    link.latency_max = 20;

    // an empty pool: pages are tracked but nothing is read
    for (int s = 0; s < SLICES; s++) begin
      pages[s] = page_in(s);
      migrate(pages[s], 4);
    end
    wait_cycles(ALLOCATE_BOUND + 100);
    for (int s = 0; s < SLICES; s++) begin
      access.push(s % 2, pages[s], 1, 1'b0);
    end
    wait_cycles(100);
    if (board.link_reads != 0) begin
      pme_log::error($sformatf("%0d link reads with an empty frame pool", board.link_reads));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!model.entries.exists(pages[s]) || model.entries[pages[s]].state != ENTRY_TRACKED) begin
        pme_log::error($sformatf("page %h waiting for a frame is not reported as tracked", pages[s]));
      end
    end
    expect_register(ADDR_POOL_COUNT, 32'h1f, 0, "empty pool");

    // frames arrive one at a time
    for (int s = 0; s < SLICES; s++) begin
      push_frames(1);
      waited = 0;
      while (board.handshakes < s + 1 && waited < 6000) begin
        wait_cycles(1);
        waited++;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_remap(pages[s], 100, "pages that waited for frames");
    end

    // local-write credits run out
    local_memory.hold = 1'b1;
    push_frames(1);
    page = page_in(0);
    migrate(page, 4);
    wait_cycles(1000);
    if (board.engine_outstanding != LOCAL_CREDITS) begin
      pme_log::error($sformatf("with credits withheld the engine stopped at %0d uncredited writes", board.engine_outstanding));
    end
    local_memory.hold = 1'b0;
    wait_remap(page, 4000, "credits returned");

    // the pool takes 16 pushes and refuses the next
    wait_idle(4000);
    push_frames(16);
    expect_register(ADDR_POOL_COUNT, 32'h1f, 16, "full pool");
    apb_write(ADDR_FRAME_PUSH, next_frame, 1'b1);
    next_frame++;
    expect_register(ADDR_POOL_COUNT, 32'h1f, 16, "push refused");
    page = page_in(3);
    count = model.pool[0];
    migrate(page, 4);
    wait_remap(page, 4000, "first pushed frame");
    if (entry_state(page) >= 0 && entry_frame(page) != count) begin
      pme_log::error($sformatf("page got frame %h, the oldest in the pool was %h", model.entries[page].frame, count));
    end

    // random traffic
    apb_write(ADDR_THRESHOLD, 8);
    access.mode = GEN_HOT;
    access.rate = 80;
    access.hot_percent = 20;
    access.store_percent = 30;
    link.order = ORDER_RANDOM;
    link.latency_min = 10;
    link.latency_max = 80;
    link.ready_percent = 70;
    link.gap_percent = 10;
    link.beat_gap_percent = 10;
    local_memory.latency_min = 3;
    local_memory.latency_max = 40;
    mmu.latency_min = 0;
    mmu.latency_max = 30;
    for (int s = 0; s < SLICES; s++) begin
      access.new_hot(s, cycle);
    end
    feeding = 1'b1;
    fork
      feed_frames(8);
    join_none
    wait_cycles(8000);
    feeding = 1'b0;
    access.mode = GEN_OFF;
    check_counts("pool");
  endtask

  initial begin
    wait_cycles(1);
    case (test_name)
      "throughput": run_throughput();
      "latency": run_latency();
      "copy": run_copy();
      "virus": run_virus();
      "resets": run_resets();
      "reset_crossing": run_reset_crossing();
      "drain": run_drain();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "review": run_review();
      "abort": run_abort();
      "pool": run_pool();
      default: pme_log::error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
