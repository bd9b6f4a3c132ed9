`timescale 1ns / 1ps

module pme_slice_4k_tb;
  import pme_pkg::*;

  localparam int SETS = 1024;
  localparam int PAGES = SETS * 4;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_PAGES = PAGES / 4;
  localparam logic [1:0] SLICE = 2'd2;
  localparam int PRINT_LIMIT = 20;
  localparam int DRAIN_WAIT = 200;

  logic clk;
  logic core_rst_n;
  logic table_clear;
  logic [3:0] scan_out;
  logic [1:0] acc_valid;
  logic [1:0][SET_W-1:0] acc_set;
  logic [1:0][TAG_W-1:0] acc_tag;
  logic [1:0][LINE_W-1:0] acc_line;
  logic [1:0] acc_store;
  logic acc_ready;
  logic [1:0][1:0] vrd_code;
  logic [1:0][FRAME_W-1:0] vrd_frame;
  logic frame_req;
  logic frame_free;
  logic [FRAME_W-1:0] frame_free_value;
  logic rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic [TAG_W-1:0] rd_tag;
  logic [SET_W-1:0] rd_set;
  logic [FRAME_W-1:0] rd_frame;
  logic commit_req;
  logic [TAG_W-1:0] commit_tag;
  logic [SET_W-1:0] commit_set;
  logic [FRAME_W-1:0] commit_frame;
  logic abort_pulse;
  logic bist_busy;
  logic bist_done;
  logic [3:0] bist_fail;

  // the threshold is out of reach of the fill's counts, so no page enters the table
  pme_slice dut (
    .clk_core           (clk),
    .core_rst_n         (core_rst_n),
    .table_clear        (table_clear),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'h0),
    .scan_out           (scan_out),
    .acc0_valid         (acc_valid[0]),
    .acc0_set           (acc_set[0]),
    .acc0_tag           (acc_tag[0]),
    .acc0_line          (acc_line[0]),
    .acc0_store         (acc_store[0]),
    .acc1_valid         (acc_valid[1]),
    .acc1_set           (acc_set[1]),
    .acc1_tag           (acc_tag[1]),
    .acc1_line          (acc_line[1]),
    .acc1_store         (acc_store[1]),
    .acc_ready          (acc_ready),
    .vrd0_code          (vrd_code[0]),
    .vrd0_frame         (vrd_frame[0]),
    .vrd1_code          (vrd_code[1]),
    .vrd1_frame         (vrd_frame[1]),
    .cfg_count_enable   (1'b1),
    .cfg_migrate_enable (1'b1),
    .cfg_threshold      (8'd255),
    .cfg_decay_interval (24'd0),
    .cfg_redo_limit     (4'd1),
    .cfg_retire_interval(16'd16),
    .frame_req          (frame_req),
    .frame_grant        (1'b0),
    .frame_grant_value  ('0),
    .frame_free         (frame_free),
    .frame_free_value   (frame_free_value),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .rd_tag             (rd_tag),
    .rd_set             (rd_set),
    .rd_frame           (rd_frame),
    .rd_credit          (1'b0),
    .line_done          (1'b0),
    .line_done_line     ('0),
    .commit_req         (commit_req),
    .commit_tag         (commit_tag),
    .commit_set         (commit_set),
    .commit_frame       (commit_frame),
    .commit_ack         (1'b0),
    .abort_pulse        (abort_pulse),
    .bist_start         (1'b0),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int cycle;
  int errors;
  bit running;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // Tags come from a bijection of the page index (odd multiplier, then a right xorshift), so
  // every page of the fill has a tag of its own.
  function automatic logic [20:0] tag_of(input int set, input int position);
    logic [20:0] mixed;
    mixed = 21'(set * 4 + position) * 21'h0b5a4d + 21'h013579;
    return mixed ^ (mixed >> 9);
  endfunction

  function automatic logic [11:0] fold(input logic [32:0] page);
    return page[11:0] ^ page[23:12] ^ {page[32:24], 3'b000};
  endfunction

  function automatic logic [32:0] page_of(input int set, input int position);
    logic [20:0] tag;
    logic [11:0] index;
    tag = tag_of(set, position);
    index = {SLICE, 10'(set)};
    return {tag, index ^ tag[11:0] ^ {tag[20:12], 3'b000}};
  endfunction

  function automatic int count_of(input int set, input int position);
    return 1 + (set + position) % 4;
  endfunction

  // no page may reach the table
  always @(negedge clk) begin
    if (running) begin
      check(!frame_req && !rd_valid && !commit_req && !abort_pulse && !frame_free,
            "migration activity during the fill");
      check(vrd_code[0] === VERDICT_PEER && vrd_code[1] === VERDICT_PEER,
            $sformatf("verdicts %0d %0d, expected peer", vrd_code[0], vrd_code[1]));
    end
  end

  // records
  typedef struct {
    int set;
    int position;
  } record_t;

  record_t records[$];

  // The first record of each page comes in set order with the four pages of a set back to
  // back, which fills ways 0 to 3 through the bank's forwarding. The other records walk the
  // sets in a scattered order (step 389), so that ops of one bank rarely meet on one set.
  task automatic build_records();
    for (int set = 0; set < SETS; set++) begin
      for (int position = 0; position < 4; position++) begin
        records.push_back('{set: set, position: position});
      end
    end
    for (int round = 1; round < 4; round++) begin
      for (int position = 0; position < 4; position++) begin
        for (int step = 0; step < SETS; step++) begin
          int set;
          set = (step * 389) % SETS;
          if (count_of(set, position) > round) begin
            records.push_back('{set: set, position: position});
          end
        end
      end
    end
  endtask

  task automatic fill();
    int next;
    next = 0;
    while (next < records.size()) begin
      @(negedge clk);
      for (int l = 0; l < 2; l++) begin
        acc_valid[l] <= 1'b0;
        if (acc_ready && next < records.size()) begin
          acc_valid[l] <= 1'b1;
          acc_set[l] <= SET_W'(records[next].set);
          acc_tag[l] <= TAG_W'(tag_of(records[next].set, records[next].position));
          acc_line[l] <= LINE_W'(next);
          acc_store[l] <= 1'(next / 3);
          next++;
        end
      end
    end
    @(negedge clk);
    acc_valid <= '0;
  endtask

  // SRAM contents
  logic [127:0] image[4][SRAM_WORDS];

  // SRAM 2b+h of the slice holds the sets of bank b with set bit 9 equal to h
  task automatic read_srams();
    for (int address = 0; address < SRAM_WORDS; address++) begin
      image[0][address] = dut.g_bank[0].g_sram[0].u_sram.u_ram.mem[address];
      image[1][address] = dut.g_bank[0].g_sram[1].u_sram.u_ram.mem[address];
      image[2][address] = dut.g_bank[1].g_sram[0].u_sram.u_ram.mem[address];
      image[3][address] = dut.g_bank[1].g_sram[1].u_sram.u_ram.mem[address];
    end
  endtask

  function automatic string place_of(input logic [20:0] tag);
    for (int sram = 0; sram < 4; sram++) begin
      for (int address = 0; address < SRAM_WORDS; address++) begin
        for (int way = 0; way < 4; way++) begin
          if (image[sram][address][32 * way +: 21] === tag) begin
            return $sformatf("found in bank %0d SRAM %0d address %02h way %0d", sram / 2, sram % 2, address, way);
          end
        end
      end
    end
    return "found in no SRAM";
  endfunction

  // way k of a word: state 31:30, count 29:22, spare 21, tag 20:0
  task automatic check_pages();
    int held[4];
    int missing;
    int printed;
    missing = 0;
    printed = 0;
    for (int sram = 0; sram < 4; sram++) begin
      held[sram] = 0;
    end
    for (int set = 0; set < SETS; set++) begin
      int bank;
      int half;
      int address;
      int sram;
      bank = set % 2;
      half = set / 512;
      address = (set / 2) % SRAM_WORDS;
      sram = 2 * bank + half;
      for (int position = 0; position < 4; position++) begin
        logic [32:0] page;
        logic [20:0] tag;
        logic [31:0] way;
        string problem;
        page = page_of(set, position);
        tag = tag_of(set, position);
        way = image[sram][address][32 * position +: 32];
        check(fold(page) === {SLICE, 10'(set)} && page[32:12] === tag, "the bench's page does not hash to its set");
        problem = "";
        if (way[20:0] !== tag) begin
          problem = $sformatf("way holds tag %06h, page %s", way[20:0], place_of(tag));
        end else if (way[31:30] !== 2'(WAY_COUNTING)) begin
          problem = $sformatf("state %b, expected counting", way[31:30]);
        end else if (way[29:22] !== 8'(count_of(set, position))) begin
          problem = $sformatf("count %0d, expected %0d", way[29:22], count_of(set, position));
        end else if (way[21] !== 1'b0) begin
          problem = $sformatf("spare bit %b, expected 0", way[21]);
        end
        if (problem == "") begin
          held[sram]++;
        end else begin
          missing++;
          if (printed < PRINT_LIMIT) begin
            printed++;
            $display("FAIL page %09h tag %06h (set %03h, bank %0d SRAM %0d address %02h way %0d): %s",
                     page, tag, set, bank, half, address, position, problem);
          end
        end
      end
    end
    if (missing > printed) begin
      $display("%0d further mismatches not printed", missing - printed);
    end
    for (int sram = 0; sram < 4; sram++) begin
      if (held[sram] == SRAM_PAGES) begin
        $display("bank %0d SRAM %0d holds %0d of its %0d pages", sram / 2, sram % 2, held[sram], SRAM_PAGES);
      end else begin
        $display("FAIL bank %0d SRAM %0d holds %0d of its %0d pages", sram / 2, sram % 2, held[sram], SRAM_PAGES);
      end
    end
    check(missing == 0, $sformatf("%0d of %0d pages not held as expected", missing, PAGES));
  endtask

  initial begin
    int fill_start;
    int waited;
    errors = 0;
    cycle = 0;
    running = 1'b0;
    core_rst_n = 1'b0;
    table_clear = 1'b1;
    acc_valid = '0;
    acc_set = '0;
    acc_tag = '0;
    acc_line = '0;
    acc_store = '0;
    check(SET_W == 10 && TAG_W == 21, $sformatf("set and tag widths %0d and %0d, expected 10 and 21", SET_W, TAG_W));
    build_records();

    // reset and counter clear
    repeat (70) @(negedge clk);
    core_rst_n <= 1'b1;
    table_clear <= 1'b0;
    repeat (2) @(negedge clk);
    running = 1'b1;
    waited = 0;
    while (!acc_ready && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(acc_ready, "no acc_ready within 1000 cycles of reset");

    // fill, then let the bank queues drain
    fill_start = cycle;
    fill();
    $display("pme_slice_4k_tb: %0d records of %0d pages sent in %0d cycles", records.size(), PAGES,
             cycle - fill_start);
    repeat (DRAIN_WAIT) @(negedge clk);
    running = 1'b0;

    read_srams();
    check_pages();

    if (errors == 0) begin
      $display("pme_slice_4k_tb: %0d pages checked in 4 counter SRAMs, PASS", PAGES);
    end else begin
      $display("pme_slice_4k_tb: %0d errors, FAIL", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("timeout");
    $finish;
  end

endmodule
