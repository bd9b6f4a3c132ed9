`timescale 1ns / 1ps

module pme_slice_tb;
  import pme_pkg::*;

  localparam logic [SET_W-1:0] SET_A = 9'h0a4;
  localparam logic [TAG_W-1:0] TAG_A = 22'h012345;
  localparam logic [SET_W-1:0] SET_B = 9'h0b3;
  localparam logic [TAG_W-1:0] TAG_B = 22'h2abcd;
  localparam logic [FRAME_W-1:0] FRAME_A = 24'habc001;
  localparam logic [FRAME_W-1:0] FRAME_B = 24'habc002;
  localparam logic [FRAME_W-1:0] FRAME_C = 24'habc003;
  localparam logic [SET_W-1:0] SET_D = 9'h1c6;
  localparam logic [TAG_W-1:0] TAG_D = 22'h155aa;
  localparam logic [FRAME_W-1:0] FRAME_D = 24'habc004;
  localparam logic [SET_W-1:0] SET_E = 9'h03d;
  localparam logic [TAG_W-1:0] TAG_E = 22'h3c3c3;
  localparam int THRESHOLD = 8;
  localparam int RETIRE = 16;
  localparam int ANY = -1;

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
  logic migrate_enable;
  logic [3:0] redo_limit;
  logic [23:0] decay_interval;
  logic frame_req;
  logic frame_grant;
  logic [FRAME_W-1:0] frame_grant_value;
  logic frame_free;
  logic [FRAME_W-1:0] frame_free_value;
  logic rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic [TAG_W-1:0] rd_tag;
  logic [SET_W-1:0] rd_set;
  logic [FRAME_W-1:0] rd_frame;
  logic rd_credit;
  logic line_done;
  logic [LINE_W-1:0] line_done_line;
  logic commit_req;
  logic [TAG_W-1:0] commit_tag;
  logic [SET_W-1:0] commit_set;
  logic [FRAME_W-1:0] commit_frame;
  logic commit_ack;
  logic abort_pulse;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [3:0] bist_fail;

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
    .cfg_migrate_enable (migrate_enable),
    .cfg_threshold      (8'(THRESHOLD)),
    .cfg_decay_interval (decay_interval),
    .cfg_redo_limit     (redo_limit),
    .cfg_retire_interval(16'(RETIRE)),
    .frame_req          (frame_req),
    .frame_grant        (frame_grant),
    .frame_grant_value  (frame_grant_value),
    .frame_free         (frame_free),
    .frame_free_value   (frame_free_value),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .rd_tag             (rd_tag),
    .rd_set             (rd_set),
    .rd_frame           (rd_frame),
    .rd_credit          (rd_credit),
    .line_done          (line_done),
    .line_done_line     (line_done_line),
    .commit_req         (commit_req),
    .commit_tag         (commit_tag),
    .commit_set         (commit_set),
    .commit_frame       (commit_frame),
    .commit_ack         (commit_ack),
    .abort_pulse        (abort_pulse),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // verdict scoreboard: an access driven after edge n has its verdict after edge n + 3
  typedef struct {
    int due;
    int code;
    logic [FRAME_W-1:0] frame;
  } expect_t;

  expect_t expected[2][$];
  int verdicts_checked;

  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (expected[l].size() != 0 && expected[l][0].due == cycle) begin
        expect_t e;
        e = expected[l].pop_front();
        if (e.code != ANY) begin
          check(vrd_code[l] == 2'(e.code), $sformatf("lane %0d verdict %0d, expected %0d", l, vrd_code[l], e.code));
          if (e.code == VERDICT_LOCAL) begin
            check(vrd_frame[l] == e.frame, $sformatf("lane %0d frame %h, expected %h", l, vrd_frame[l], e.frame));
          end else begin
            check(vrd_frame[l] == '0, $sformatf("lane %0d frame %h for a non-local verdict", l, vrd_frame[l]));
          end
          verdicts_checked++;
        end
      end
    end
  end

  // copy engine: credits come back 4 cycles after a read, lines finish 12 to 27 cycles after it
  int read_count;
  int reads_of_line[64];
  int last_read_line;
  bit line_busy[64];
  int credit_due[$];
  int done_due[64];
  logic [FRAME_W-1:0] grant_queue[$];
  int grant_due;
  bit hold_ack;
  int ack_due;
  int commits_seen;
  int aborts_seen;
  int frees_seen;
  logic [FRAME_W-1:0] freed_frame;
  logic [TAG_W-1:0] copy_tag;
  logic [SET_W-1:0] copy_set;
  logic [FRAME_W-1:0] copy_frame;
  int seed;
  int hold_line;
  localparam int NEVER = 32'h7fffffff;

  always @(negedge clk) begin
    rd_credit <= 1'b0;
    line_done <= 1'b0;
    frame_grant <= 1'b0;
    commit_ack <= 1'b0;
    if (core_rst_n) begin
      if (rd_valid) begin
        check(!line_busy[rd_line], $sformatf("line %0d read while outstanding", rd_line));
        check(rd_tag == copy_tag && rd_set == copy_set, "read of the wrong page");
        check(rd_frame == copy_frame, $sformatf("read frame %h, expected %h", rd_frame, copy_frame));
        line_busy[rd_line] = 1'b1;
        reads_of_line[rd_line]++;
        read_count++;
        last_read_line = rd_line;
        credit_due.push_back(cycle + 4);
        done_due[rd_line] = (int'(rd_line) == hold_line) ? NEVER : cycle + 12 + ($urandom(seed + cycle) % 16);
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        rd_credit <= 1'b1;
      end
      for (int l = 0; l < 64; l++) begin
        if (line_busy[l] && done_due[l] <= cycle) begin
          line_busy[l] = 1'b0;
          line_done <= 1'b1;
          line_done_line <= 6'(l);
          break;
        end
      end
      if (frame_req) begin
        grant_due = cycle + 5;
      end
      if (grant_due == cycle && grant_queue.size() != 0) begin
        frame_grant <= 1'b1;
        frame_grant_value <= grant_queue[0];
        copy_frame = grant_queue.pop_front();
      end
      if (commit_req) begin
        commits_seen++;
        check(commit_tag == copy_tag && commit_set == copy_set, "commit of the wrong page");
        check(commit_frame == copy_frame, "commit with the wrong frame");
        ack_due = cycle + 10;
      end
      if (ack_due == cycle && !hold_ack) begin
        commit_ack <= 1'b1;
      end
      if (abort_pulse) begin
        aborts_seen++;
      end
      if (frame_free) begin
        frees_seen++;
        freed_frame = frame_free_value;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // drive one cycle of accesses; exp is the expected verdict of each lane
  task automatic drive(input bit [1:0] valid, input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag,
                       input logic [1:0][LINE_W-1:0] line, input bit [1:0] store, input int code,
                       input logic [FRAME_W-1:0] frame);
    @(negedge clk);
    check(acc_ready, "access sent while acc_ready is low");
    for (int l = 0; l < 2; l++) begin
      acc_valid[l] <= valid[l];
      acc_set[l] <= set;
      acc_tag[l] <= tag;
      acc_line[l] <= line[l];
      acc_store[l] <= store[l];
      if (valid[l]) begin
        expected[l].push_back('{due: cycle + 3, code: code, frame: frame});
      end
    end
    @(negedge clk);
    acc_valid <= '0;
  endtask

  task automatic load(input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag, input int line, input int code,
                      input logic [FRAME_W-1:0] frame);
    drive(2'b01, set, tag, {6'd0, 6'(line)}, 2'b00, code, frame);
  endtask

  task automatic store(input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag, input int line, input int code);
    drive(2'b10, set, tag, {6'(line), 6'd0}, 2'b10, code, '0);
  endtask

  task automatic wait_for(ref logic signal, input int limit, input string what);
    int waited;
    waited = 0;
    while (!signal && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(signal, $sformatf("no %s within %0d cycles", what, limit));
  endtask

  task automatic begin_copy(input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag, input logic [FRAME_W-1:0] frame);
    copy_set = set;
    copy_tag = tag;
    grant_queue.push_back(frame);
    read_count = 0;
    for (int l = 0; l < 64; l++) begin
      reads_of_line[l] = 0;
    end
  endtask

  // back-to-back records of one page on both lanes, so that the bank forwards its last write
  task automatic count_to_threshold(input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag);
    for (int k = 0; k < THRESHOLD / 2; k++) begin
      drive(2'b11, set, tag, {6'd1, 6'd0}, 2'b00, VERDICT_PEER, '0);
    end
  endtask

  task automatic wait_reads(input int count, input int limit);
    int waited;
    waited = 0;
    while (read_count < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(read_count >= count, $sformatf("%0d reads after %0d cycles, expected %0d", read_count, limit, count));
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    core_rst_n = 1'b0;
    table_clear = 1'b1;
    acc_valid = '0;
    acc_set = '0;
    acc_tag = '0;
    acc_line = '0;
    acc_store = '0;
    migrate_enable = 1'b1;
    redo_limit = 4'd1;
    decay_interval = 24'd0;
    hold_line = -1;
    rd_credit = 1'b0;
    line_done = 1'b0;
    line_done_line = '0;
    frame_grant = 1'b0;
    frame_grant_value = '0;
    commit_ack = 1'b0;
    bist_start = 1'b0;
    hold_ack = 1'b0;
    grant_due = -1;
    ack_due = -1;
    read_count = 0;

    // reset and counter clear
    idle(70);
    core_rst_n <= 1'b1;
    table_clear <= 1'b0;
    idle(2);
    check(!$isunknown({acc_ready, frame_req, frame_free, rd_valid, commit_req, abort_pulse,
                       bist_busy, bist_done, vrd_code, scan_out}), "control output unknown after reset");
    idle(250);
    check(!acc_ready, "acc_ready high before the counter SRAMs are cleared");
    wait_for(acc_ready, 20, "acc_ready after the clear");

    // page A: count to the threshold, copy with one recopied line, commit
    begin_copy(SET_A, TAG_A, FRAME_A);
    count_to_threshold(SET_A, TAG_A);
    wait_for(frame_req, 30, "frame request for page A");
    load(SET_A, TAG_A, 3, VERDICT_PEER_TRACKED, '0);
    wait_reads(6, 100);
    store(SET_A, TAG_A, 5, VERDICT_PEER_TRACKED);
    store(SET_A, TAG_A, 62, VERDICT_PEER_TRACKED);
    wait_for(commit_req, 400, "commit request for page A");
    check(read_count == 65, $sformatf("page A took %0d reads, expected 65", read_count));
    check(reads_of_line[5] == 2, "line 5 was not read again after its store");
    check(reads_of_line[62] == 1, "line 62 was read again after a store before its first read");
    check(last_read_line == 5, "the second pass did not read line 5 last");
    load(SET_A, TAG_A, 7, VERDICT_LOCAL, FRAME_A);
    wait_for(commit_ack, 20, "commit acknowledge");
    idle(2);
    load(SET_A, TAG_A, 8, VERDICT_LOCAL, FRAME_A);
    idle(RETIRE + 4);
    load(SET_A, TAG_A, 9, VERDICT_PEER, '0);
    check(commits_seen == 1, "page A gave no single commit request");

    // page B: a store in every pass runs into the redo limit
    begin_copy(SET_B, TAG_B, FRAME_B);
    count_to_threshold(SET_B, TAG_B);
    wait_reads(1, 100);
    store(SET_B, TAG_B, 0, VERDICT_PEER_TRACKED);
    wait_reads(65, 400);
    store(SET_B, TAG_B, 0, VERDICT_PEER_TRACKED);
    wait_for(abort_pulse, 200, "abort of page B");
    idle(2);
    check(frees_seen == 1 && freed_frame == FRAME_B, "frame of page B not returned");
    check(commits_seen == 1, "page B committed");
    check(read_count == 65, $sformatf("page B took %0d reads, expected 65", read_count));
    load(SET_B, TAG_B, 1, VERDICT_PEER, '0);

    // page B again: its way counts from 0 (the load above was its first record), reaches the
    // threshold and commits
    idle(10);
    begin_copy(SET_B, TAG_B, FRAME_C);
    for (int k = 0; k < THRESHOLD - 2; k++) begin
      load(SET_B, TAG_B, 2, VERDICT_PEER, '0);
    end
    idle(20);
    check(read_count == 0, "page B restarted before it reached the threshold again");
    load(SET_B, TAG_B, 2, VERDICT_PEER, '0);
    wait_for(commit_req, 400, "commit request for page B");
    check(read_count == 64, $sformatf("page B took %0d reads, expected 64", read_count));
    load(SET_B, TAG_B, 3, VERDICT_LOCAL, FRAME_C);
    idle(40);

    // page D: a store in the cycle in which the page would commit holds the commit back
    begin_copy(SET_D, TAG_D, FRAME_D);
    hold_line = 40;
    count_to_threshold(SET_D, TAG_D);
    wait_reads(64, 400);
    begin
      int outstanding_lines;
      int release_cycle;
      do begin
        @(negedge clk);
        outstanding_lines = 0;
        for (int l = 0; l < 64; l++) begin
          outstanding_lines += int'(line_busy[l]);
        end
      end while (outstanding_lines > 1);
      // the last line done is driven after edge r, cleared from the table at edge r + 2, and
      // the pass ends in the lookup cycle of a store driven after edge r + 1
      release_cycle = cycle + 2;
      done_due[40] = release_cycle;
      hold_line = -1;
      while (cycle < release_cycle) begin
        @(negedge clk);
      end
      store(SET_D, TAG_D, 40, VERDICT_PEER_TRACKED);
      check(dut.u_table.pass_end && dut.u_table.slot_store[1], "the store did not meet the end of the pass");
    end
    wait_for(commit_req, 200, "commit request for page D");
    check(read_count == 65 && reads_of_line[40] == 2, "the store in the commit cycle did not hold the commit");
    load(SET_D, TAG_D, 0, VERDICT_LOCAL, FRAME_D);

    // decay: a count of 7 halves to 3, so one record no longer reaches the threshold
    idle(10);
    for (int k = 0; k < THRESHOLD - 1; k++) begin
      load(SET_E, TAG_E, 0, VERDICT_PEER, '0);
    end
    idle(20);
    decay_interval = 24'd50;
    idle(120);
    decay_interval = 24'd0;
    idle(600);
    begin_copy(SET_E, TAG_E, FRAME_A);
    load(SET_E, TAG_E, 0, VERDICT_PEER, '0);
    idle(30);
    check(!dut.u_table.frame_pending && read_count == 0, "page E migrated although decay halved its count");

    // BIST, then a core reset that keeps the entry whose notice is not yet taken
    idle(60);
    hold_ack = 1'b1;
    commits_seen = 0;
    for (int k = 0; k < 5; k++) begin
      load(SET_E, TAG_E, 0, ANY, '0);
    end
    wait_for(commit_req, 400, "commit request for page E");
    bist_start <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b0;
    wait_for(bist_busy, 5, "bist busy");
    idle(12);
    check(!acc_ready, "acc_ready high during the BIST");
    wait_for(bist_done, 3000, "bist done");
    check(!bist_busy, "bist busy with done");
    begin
      int expect_fail;
      expect_fail = 0;
      void'($value$plusargs("expect_bist_fail=%d", expect_fail));
      check(bist_fail == 4'(expect_fail), $sformatf("bist fail %b, expected %b", bist_fail, 4'(expect_fail)));
    end
    load(SET_E, TAG_E, 1, VERDICT_LOCAL, FRAME_A);
    idle(4);
    core_rst_n <= 1'b0;
    idle(70);
    core_rst_n <= 1'b1;
    commits_seen = 0;
    idle(2);
    check(!bist_done && bist_fail == 4'h0, "bist result survived the core reset");
    wait_for(commit_req, 10, "commit request sent again after the core reset");
    wait_for(acc_ready, 300, "acc_ready after the second clear");
    hold_ack = 1'b0;
    load(SET_E, TAG_E, 2, VERDICT_LOCAL, FRAME_A);
    load(SET_A, TAG_A, 2, VERDICT_PEER, '0);
    idle(40);
    check(commits_seen == 1, "the kept entry did not send its notice once");

    check(verdicts_checked > 20, "too few verdicts checked");
    if (errors == 0) begin
      $display("pme_slice_tb: %0d verdicts checked, PASS", verdicts_checked);
    end else begin
      $display("pme_slice_tb: %0d errors, FAIL", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("timeout");
    $finish;
  end

endmodule
