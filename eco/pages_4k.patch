diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
    "+test=reset_crossing",
    "+test=drain",
    "+test=bist",
-   "+test=bist_fault +sram_stuck=u_slice2.*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400",
+   "+test=bist_fault +sram_stuck=u_slice*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=4444",
    "+test=review",
    "+test=abort",
    "+test=pool"
@@ -79,7 +79,7 @@
  "spec": "doc/specification.rst",
  "model": "tb/pme_ref_pkg.sv",
  "macros": [
-  "fakeram_256x64",
+  "fakeram_256x128",
   "fakeram7_64x256",
   "pme_slice"
  ],
diff -ruN a/rtl/access_distributor.sv b/rtl/access_distributor.sv
--- a/rtl/access_distributor.sv
+++ b/rtl/access_distributor.sv
@@ -64,7 +64,7 @@
     for (int lane = 0; lane < LANES; lane++) begin
       hash[lane] = input_page[lane][INDEX_W-1:0]
                  ^ input_page[lane][2*INDEX_W-1:INDEX_W]
-                 ^ input_page[lane][PAGE_W-1:2*INDEX_W];
+                 ^ (INDEX_W'(input_page[lane][PAGE_W-1:2*INDEX_W]) << FOLD_SHIFT);
     end
   end
 
diff -ruN a/rtl/bank_queue.sv b/rtl/bank_queue.sv
--- a/rtl/bank_queue.sv
+++ b/rtl/bank_queue.sv
@@ -5,19 +5,19 @@
   input  logic rst_n,
   input  logic test_enable,
   input  logic push0,
-  input  logic [COUNTER_ADDR_W-1:0] addr0,
+  input  logic [BANK_ADDR_W-1:0] addr0,
   input  logic [TAG_W-1:0] tag0,
   input  logic push1,
-  input  logic [COUNTER_ADDR_W-1:0] addr1,
+  input  logic [BANK_ADDR_W-1:0] addr1,
   input  logic [TAG_W-1:0] tag1,
   input  logic pop,
   output logic head_valid,
-  output logic [COUNTER_ADDR_W-1:0] head_addr,
+  output logic [BANK_ADDR_W-1:0] head_addr,
   output logic [TAG_W-1:0] head_tag,
   output logic room
 );
 
-  localparam int ENTRY_W = COUNTER_ADDR_W + TAG_W;
+  localparam int ENTRY_W = BANK_ADDR_W + TAG_W;
   localparam int INDEX_W = $clog2(QUEUE_DEPTH);
   localparam int OCCUPANCY_W = $clog2(QUEUE_DEPTH + 1);
   localparam logic [INDEX_W-1:0] LAST = INDEX_W'(QUEUE_DEPTH - 1);
diff -ruN a/rtl/commit_control.sv b/rtl/commit_control.sv
--- a/rtl/commit_control.sv
+++ b/rtl/commit_control.sv
@@ -250,7 +250,8 @@
     logic [FRAME_W-1:0] frame_q;
 
     always_ff @(posedge notice_clk[slot]) begin
-      page_q <= {commit_tag[slot], index ^ commit_tag[slot][SET_W+1:0] ^ commit_tag[slot][TAG_W-1:SET_W+2]};
+      page_q <= {commit_tag[slot],
+                 index ^ commit_tag[slot][SET_W+1:0] ^ ((SET_W+2)'(commit_tag[slot][TAG_W-1:SET_W+2]) << FOLD_SHIFT)};
       frame_q <= commit_frame[slot];
     end
 
diff -ruN a/rtl/copy_engine.sv b/rtl/copy_engine.sv
--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -137,7 +137,8 @@
     );
 
     always_ff @(posedge slot_clk[slot]) begin
-      page_q <= {rd_tag[slot], index ^ rd_tag[slot][SET_W+1:0] ^ rd_tag[slot][TAG_W-1:SET_W+2]};
+      page_q <= {rd_tag[slot],
+                 index ^ rd_tag[slot][SET_W+1:0] ^ ((SET_W+2)'(rd_tag[slot][TAG_W-1:SET_W+2]) << FOLD_SHIFT)};
       frame_q <= rd_frame[slot];
     end
 
diff -ruN a/rtl/counter_bank.sv b/rtl/counter_bank.sv
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -7,26 +7,26 @@
   input  logic migrate_enable,
   input  logic [COUNT_W-1:0] threshold,
   input  logic access_valid,
-  input  logic [COUNTER_ADDR_W-1:0] access_addr,
+  input  logic [BANK_ADDR_W-1:0] access_addr,
   input  logic [TAG_W-1:0] access_tag,
   output logic access_taken,
   input  logic decay_valid,
-  input  logic [COUNTER_ADDR_W-1:0] decay_addr,
+  input  logic [BANK_ADDR_W-1:0] decay_addr,
   output logic decay_taken,
   input  logic update_valid,
   input  way_update_t update_kind,
-  input  logic [COUNTER_ADDR_W-1:0] update_addr,
+  input  logic [BANK_ADDR_W-1:0] update_addr,
   input  logic [TAG_W-1:0] update_tag,
   output logic update_taken,
   output logic alloc_valid,
-  output logic [COUNTER_ADDR_W-1:0] alloc_addr,
+  output logic [BANK_ADDR_W-1:0] alloc_addr,
   output logic [TAG_W-1:0] alloc_tag,
   output logic clearing,
-  output logic sram_ce,
+  output logic [1:0] sram_ce,
   output logic sram_we,
   output logic [COUNTER_ADDR_W-1:0] sram_addr,
-  output logic [1:0][63:0] sram_write_data,
-  input  logic [1:0][63:0] sram_read_data
+  output logic [COUNTER_WORD_W-1:0] sram_write_data,
+  input  logic [1:0][COUNTER_WORD_W-1:0] sram_read_data
 );
 
   typedef enum logic [2:0] {
@@ -44,28 +44,31 @@
   logic issue_ok;
   logic select;
   op_t select_kind;
-  logic [COUNTER_ADDR_W-1:0] select_addr;
+  logic [BANK_ADDR_W-1:0] select_addr;
   logic [TAG_W-1:0] select_tag;
 
   logic read_valid;
   op_t read_kind;
-  logic [COUNTER_ADDR_W-1:0] read_addr;
+  logic [BANK_ADDR_W-1:0] read_addr;
   logic [TAG_W-1:0] read_tag;
 
   logic capture_valid;
   op_t capture_kind;
-  logic [COUNTER_ADDR_W-1:0] capture_addr;
+  logic [BANK_ADDR_W-1:0] capture_addr;
   logic [TAG_W-1:0] capture_tag;
 
   logic compute_valid;
   op_t compute_kind;
-  logic [COUNTER_ADDR_W-1:0] compute_addr;
+  logic [BANK_ADDR_W-1:0] compute_addr;
   logic [TAG_W-1:0] compute_tag;
-  logic [1:0][63:0] compute_word;
+  logic [COUNTER_WORD_W-1:0] compute_word;
   logic forward;
+  logic select_sram;
+  logic capture_sram;
+  logic compute_sram;
 
   logic written_valid;
-  logic [COUNTER_ADDR_W-1:0] written_addr;
+  logic [BANK_ADDR_W-1:0] written_addr;
 
   counter_way_t [WAYS-1:0] ways;
   counter_way_t [WAYS-1:0] next_ways;
@@ -87,7 +90,7 @@
     trigger_level <= (threshold == '0) ? '0 : threshold - 1'b1;
   end
 
-  // clear all words after reset
+  // clear all words of both SRAMs after reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       clearing <= 1'b1;
@@ -156,7 +159,7 @@
       compute_kind <= capture_kind;
       compute_addr <= capture_addr;
       compute_tag <= capture_tag;
-      compute_word <= forward ? sram_write_data : sram_read_data;
+      compute_word <= forward ? sram_write_data : sram_read_data[capture_sram];
     end
   end
 
@@ -165,6 +168,11 @@
   assign forward = written_valid & (written_addr == capture_addr);
   assign ways = compute_word;
 
+  // set bit 9 picks the SRAM of the bank, set bits 8:1 its address
+  assign select_sram = select_addr[BANK_ADDR_W-1];
+  assign capture_sram = capture_addr[BANK_ADDR_W-1];
+  assign compute_sram = compute_addr[BANK_ADDR_W-1];
+
   // way compare
   for (genvar w = 0; w < WAYS; w++) begin : g_way
     assign way_valid[w] = (ways[w].state != WAY_INVALID);
@@ -201,6 +209,7 @@
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
       next_ways[w] = ways[w];
+      next_ways[w].spare = 1'b0;
       unique case (compute_kind)
         OP_COUNT: begin
           if (way_match[w] & way_counting[w]) begin
@@ -250,11 +259,19 @@
   // SRAM port
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      sram_ce <= 1'b0;
+      sram_ce <= '0;
       sram_we <= 1'b0;
       written_valid <= 1'b0;
     end else begin
-      sram_ce <= clearing | compute_valid | select;
+      if (clearing) begin
+        sram_ce <= 2'b11;
+      end else if (compute_valid) begin
+        sram_ce <= 2'b01 << compute_sram;
+      end else if (select) begin
+        sram_ce <= 2'b01 << select_sram;
+      end else begin
+        sram_ce <= 2'b00;
+      end
       sram_we <= clearing | compute_valid;
       if (clearing | compute_valid) begin
         written_valid <= 1'b1;
@@ -266,13 +283,13 @@
     if (clearing) begin
       sram_addr <= clear_addr;
       sram_write_data <= '0;
-      written_addr <= clear_addr;
+      written_addr <= BANK_ADDR_W'(clear_addr);
     end else if (compute_valid) begin
-      sram_addr <= compute_addr;
+      sram_addr <= compute_addr[COUNTER_ADDR_W-1:0];
       sram_write_data <= next_ways;
       written_addr <= compute_addr;
     end else if (select) begin
-      sram_addr <= select_addr;
+      sram_addr <= select_addr[COUNTER_ADDR_W-1:0];
     end
   end
 
diff -ruN a/rtl/counter_sram.sv b/rtl/counter_sram.sv
--- a/rtl/counter_sram.sv
+++ b/rtl/counter_sram.sv
@@ -5,18 +5,18 @@
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
-  input  logic [63:0] write_data,
+  input  logic [127:0] write_data,
   input  logic bist_ce,
   input  logic bist_we,
   input  logic [7:0] bist_addr,
-  input  logic [63:0] bist_write_data,
-  output logic [63:0] read_data
+  input  logic [127:0] bist_write_data,
+  output logic [127:0] read_data
 );
 
   logic ram_ce;
   logic ram_we;
   logic [7:0] ram_addr;
-  logic [63:0] ram_write_data;
+  logic [127:0] ram_write_data;
   logic gated_clk;
 
   assign ram_ce = bist_select ? bist_ce : ce;
@@ -33,7 +33,7 @@
     .GCLK(gated_clk)
   );
 
-  fakeram_256x64 u_ram (
+  fakeram_256x128 u_ram (
     .rd_out (read_data),
     .addr_in(ram_addr),
     .we_in  (ram_we),
diff -ruN a/rtl/decay_sweep.sv b/rtl/decay_sweep.sv
--- a/rtl/decay_sweep.sv
+++ b/rtl/decay_sweep.sv
@@ -6,7 +6,7 @@
   input  logic [23:0] interval,
   input  logic [1:0] taken,
   output logic [1:0] active,
-  output logic [1:0][COUNTER_ADDR_W-1:0] addr
+  output logic [1:0][BANK_ADDR_W-1:0] addr
 );
 
   logic [23:0] elapsed;
@@ -25,7 +25,7 @@
     end
   end
 
-  // each bank walks its 256 sets on its own; a start during a sweep is dropped
+  // each bank walks its 512 sets over both its SRAMs on its own; a start during a sweep is dropped
   for (genvar b = 0; b < 2; b++) begin : g_bank
     always_ff @(posedge clk) begin
       if (!rst_n) begin
diff -ruN a/rtl/mbist_slice.sv b/rtl/mbist_slice.sv
--- a/rtl/mbist_slice.sv
+++ b/rtl/mbist_slice.sv
@@ -4,7 +4,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic start,
-  input  logic [3:0][63:0] read_data,
+  input  logic [3:0][COUNTER_WORD_W-1:0] read_data,
   output logic busy,
   output logic done,
   output logic [3:0] fail,
@@ -131,7 +131,7 @@
         fail[k] <= 1'b0;
       end else if (start && !busy) begin
         fail[k] <= 1'b0;
-      end else if (check && (read_data[k] != {64{expected}})) begin
+      end else if (check && (read_data[k] != {COUNTER_WORD_W{expected}})) begin
         fail[k] <= 1'b1;
       end
     end
diff -ruN a/rtl/migration_table.sv b/rtl/migration_table.sv
--- a/rtl/migration_table.sv
+++ b/rtl/migration_table.sv
@@ -14,11 +14,11 @@
   output logic [LANES-1:0][1:0] verdict_code,
   output logic [LANES-1:0][FRAME_W-1:0] verdict_frame,
   input  logic [1:0] alloc_valid,
-  input  logic [1:0][COUNTER_ADDR_W-1:0] alloc_addr,
+  input  logic [1:0][BANK_ADDR_W-1:0] alloc_addr,
   input  logic [1:0][TAG_W-1:0] alloc_tag,
   output logic [1:0] update_valid,
   output way_update_t [1:0] update_kind,
-  output logic [1:0][COUNTER_ADDR_W-1:0] update_addr,
+  output logic [1:0][BANK_ADDR_W-1:0] update_addr,
   output logic [1:0][TAG_W-1:0] update_tag,
   input  logic [1:0] update_taken,
   input  logic [3:0] redo_limit,
@@ -146,7 +146,7 @@
 
   // allocation
   logic held_valid;
-  logic [COUNTER_ADDR_W-1:0] held_addr;
+  logic [BANK_ADDR_W-1:0] held_addr;
   logic [TAG_W-1:0] held_tag;
   logic request_valid;
   logic [SET_W-1:0] request_set;
diff -ruN a/rtl/pme_pkg.sv b/rtl/pme_pkg.sv
--- a/rtl/pme_pkg.sv
+++ b/rtl/pme_pkg.sv
@@ -9,11 +9,15 @@
   localparam int PAGE_W = 33;
   localparam int LINE_W = 6;
   localparam int REQ_TAG_W = 4;
-  localparam int TAG_W = 22;
-  localparam int SET_W = 9;
+  localparam int TAG_W = 21;
+  localparam int SET_W = 10;
   localparam int FRAME_W = 24;
   localparam int LINES = 64;
 
+  // the short top part of the page folds in at the top of the index, where it reaches the
+  // slice select
+  localparam int FOLD_SHIFT = 3 * (SET_W + 2) - PAGE_W;
+
   // link and local memory
   localparam int BEAT_W = 256;
   localparam int LINK_TAG_W = 8;
@@ -25,8 +29,12 @@
   localparam int COUNTER_WORDS = 256;
   localparam int COUNT_W = 8;
   localparam int COUNTER_ADDR_W = 8;
+  localparam int COUNTER_WORD_W = 128;
   localparam int WAYS = 4;
 
+  // a bank holds the sets of one value of set bit 0, addressed by set bits 9:1
+  localparam int BANK_ADDR_W = SET_W - 1;
+
   // bank queues: an access can reach a queue up to six accepting edges after the
   // occupancy that decides acc_ready, two lanes each
   localparam int QUEUE_DEPTH = 18;
@@ -49,10 +57,11 @@
     WAY_MIGRATED = 2'd3
   } way_state_t;
 
-  // one way of a counter word; way 2k+1 sits above way 2k in an SRAM word
+  // one way of a counter word; a word holds a whole set with way k at bits 32k+31:32k
   typedef struct packed {
     way_state_t state;
     logic [COUNT_W-1:0] count;
+    logic spare;
     logic [TAG_W-1:0] tag;
   } counter_way_t;
 
diff -ruN a/rtl/pme_slice.sv b/rtl/pme_slice.sv
--- a/rtl/pme_slice.sv
+++ b/rtl/pme_slice.sv
@@ -82,32 +82,32 @@
   // counting path
   logic [1:0][LANES-1:0] push;
   logic [1:0] head_valid;
-  logic [1:0][COUNTER_ADDR_W-1:0] head_addr;
+  logic [1:0][BANK_ADDR_W-1:0] head_addr;
   logic [1:0][TAG_W-1:0] head_tag;
   logic [1:0] room;
   logic [1:0] access_taken;
   logic [1:0] decay_active;
-  logic [1:0][COUNTER_ADDR_W-1:0] decay_addr;
+  logic [1:0][BANK_ADDR_W-1:0] decay_addr;
   logic [1:0] decay_taken;
   logic [1:0] update_valid;
   way_update_t [1:0] update_kind;
-  logic [1:0][COUNTER_ADDR_W-1:0] update_addr;
+  logic [1:0][BANK_ADDR_W-1:0] update_addr;
   logic [1:0][TAG_W-1:0] update_tag;
   logic [1:0] update_taken;
   logic [1:0] alloc_valid;
-  logic [1:0][COUNTER_ADDR_W-1:0] alloc_addr;
+  logic [1:0][BANK_ADDR_W-1:0] alloc_addr;
   logic [1:0][TAG_W-1:0] alloc_tag;
   logic [1:0] clearing;
   logic counter_hold;
   logic [LANES-1:0][1:0] verdict_code;
   logic [LANES-1:0][FRAME_W-1:0] verdict_frame;
 
-  // SRAM ports, SRAM 2b+h holds ways 2h and 2h+1 of bank b
-  logic [1:0] sram_ce;
+  // SRAM ports, SRAM 2b+h holds the sets of bank b with set bit 9 equal to h
+  logic [1:0][1:0] sram_ce;
   logic [1:0] sram_we;
   logic [1:0][COUNTER_ADDR_W-1:0] sram_addr;
-  logic [1:0][1:0][63:0] sram_write_data;
-  logic [3:0][63:0] sram_read_data;
+  logic [1:0][COUNTER_WORD_W-1:0] sram_write_data;
+  logic [3:0][COUNTER_WORD_W-1:0] sram_read_data;
   logic bist_select;
   logic bist_ce;
   logic bist_we;
@@ -213,14 +213,14 @@
         .clk            (clk),
         .test_enable    (test_enable),
         .bist_select    (bist_select),
-        .ce             (sram_ce[b]),
+        .ce             (sram_ce[b][h]),
         .we             (sram_we[b]),
         .addr           (sram_addr[b]),
-        .write_data     (sram_write_data[b][h]),
+        .write_data     (sram_write_data[b]),
         .bist_ce        (bist_ce),
         .bist_we        (bist_we),
         .bist_addr      (bist_addr),
-        .bist_write_data({64{bist_data}}),
+        .bist_write_data({COUNTER_WORD_W{bist_data}}),
         .read_data      (sram_read_data[2*b+h])
       );
     end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,17 +155,18 @@
        threshold in one cycle (set and tag bits all ones, then all zeros), a new page in a set of
        four counting ways with each way in turn holding the lowest count, a new page beside
        migrating ways with lower counts, six pages counted through a bank queue that stays full,
-       and a decay sweep that keeps pages one record short of the threshold (all four ways of two
-       sets, addresses 0x55 and 0xaa, in each bank of every slice); then sparse accesses
-       and one migrating page, figure ``verdict_latency_cycles`` (worst seen)
+       the decay case and the hash case (sections Decay and Hash); then sparse accesses and one
+       migrating page, figure ``verdict_latency_cycles`` (worst seen)
    * - ``+test=copy``
      - one page with responses in order and one with even lines first, both at one beat a
        cycle, figure ``page_copy_cycles``; the last local write must follow the last response
        beat within 16 cycles; then every slice fills its table with 12 records a page, once in
-       each bank with all set and tag bits flipped between the two rounds, the notices are held
-       until all 32 pages have committed, each entry is probed around the end of its retire
-       interval with counting off, and exactly the threshold of records brings every page back;
-       last, the tables are kept full while 10 more pages a slice enter as others retire
+       each bank and SRAM with all set and tag bits flipped between the two rounds, the notices
+       are held until all 32 pages have committed, each entry is probed around the end of its
+       retire interval with counting off, and exactly the threshold of records brings every page
+       back; then the tables are kept full while 10 more pages a slice enter as others retire;
+       last, the capacity case (section Capacity), figures ``capacity_sample_pages`` and
+       ``capacity_sample_missed``
    * - ``+test=virus``
      - the power-virus load (section Power-virus run), figures ``virus_start_ns`` and
        ``virus_end_ns`` around a window of 3,000 cycles, which must carry at least 2,800 link
@@ -208,10 +209,11 @@
        ``POOL_COUNT`` and ``COMMIT_COUNT`` read 0, the page in flight gets ``peer`` verdicts,
        the committed page keeps ``local`` verdicts with its frame and data, and the page in
        flight is copied and committed again with a new frame after the drain interval.
-   * - ``+test=bist_fault +sram_stuck=u_slice2.g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400``
-     - BIST from the register and the pin with one stuck bit, reported on ``mbist_fail``,
-       ``BIST_CTRL`` and ``BIST_FAIL`` (counter SRAM 2 of slice 2), and the run from the pin
-       as long as in ``bist``
+   * - ``+test=bist_fault +sram_stuck=u_slice*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=4444``
+     - BIST from the register and the pin with one stuck bit in counter SRAM 2 of every slice,
+       reported on ``mbist_fail``, ``BIST_CTRL`` and ``BIST_FAIL``, and the run from the pin as
+       long as in ``bist``; with every slice's SRAM stuck, a slice whose compare never fails
+       leaves its bit out
    * - ``+test=review``
      - a store to a copied line in each cycle from 4 before to 12 after the last credit (R1),
        threshold-crossing stores with stores streaming while pass 0 marks lines (R2), responses
@@ -231,12 +233,14 @@
 The review cases of the design review map onto the runs as follows: R1, R2 and R4 in
 ``review``, R3 in ``abort``, R5 in every run, R6 and R8 in ``resets`` (with the four-state run
 from a random start), R7 in ``drain``, and R20 to R22, R24 and R25 in ``resets`` and every other
-run with a core reset, and R28 in ``bist``.
+run with a core reset, R28 in ``bist``, R54 in ``copy``, and R56 and R57 in ``latency``.
 
 The interlock cases extend ``bist`` instead of adding runs, because sign-off allows twelve runs
 and the bench already has twelve. ``bist`` already runs a BIST from each source and then a core
 reset and a copy, which is the frame that both cases need, so the other eleven runs keep their
-plusargs and checks as they were.
+plusargs and checks as they were. For the same reason the cases of the 4,096-page counters extend
+``latency``, which holds the other counting cases, and ``copy``, whose run time leaves room for
+the capacity case's 64 copies through one slot.
 
 Figures
 -------
@@ -259,6 +263,12 @@
    * - ``virus_start_ns``, ``virus_end_ns``
      - virus
      - the power window
+   * - ``capacity_sample_pages``
+     - copy
+     - sample pages brought to the threshold after the fill of one slice
+   * - ``capacity_sample_missed``
+     - copy
+     - sample pages of which no link read was seen
 
 Power-virus run
 ---------------
@@ -304,7 +314,7 @@
    * - local writes and credits
      - 2,928 each
    * - bits of ``link_rsp_data`` that change from one beat to the next
-     - all 256 within a line, 98 to 150 (127.5 on average) between lines
+     - all 256 within a line, 97 to 160 (128.3 on average) between lines
 
 The run ends with 36 pages committed. ``make bench-one TEST=virus`` runs it alone and writes
 ``build/tb/virus.log``, whose line ``bench: virus window`` repeats the counts of accepted records,
@@ -317,6 +327,84 @@
 stay as they were. ``make test-virus-copies`` ties ``link_req_valid`` low in a copy of the top,
 so that no link read goes out, and requires the run to fail with that error.
 
+Decay
+-----
+
+The decay case in ``latency`` starts from a core reset, which clears the counters and empties the
+frame pool, so that a page that enters the table stays there without a frame and its next record
+gets ``peer_tracked``. With a threshold of 8, seven records go to each of four pages in eight sets
+of every slice: addresses 0x55 and 0xaa (set bits 8:1) in both SRAMs of both banks. The 128 pages
+cover all 16 counter SRAMs, and half of them lie in sets with bit 9 set. Decay is then switched on
+until the model counts at least one sweep, and every page gets one record, which must not bring
+it to the threshold, and 400 cycles later a second record, whose verdict must be ``peer``.
+
+Once decay is off and any sweep has ended, the threshold of 8 records goes to the eight pages at
+one address of one bank in each slice, four in each SRAM (bank 0 in slices 0 and 2, bank 1 in
+slices 1 and 3, address 0x55 in slices 0 and 1 and 0xaa in slices 2 and 3), those of the upper
+SRAM first. Decay keeps a page in its way, so every one of them must enter the table, and a later
+record of each must get ``peer_tracked``. The pages go one a slice at a time, 32 cycles apart, so
+that a page's way is migrating before the next page counts. A bank that folds set bit 9 away
+holds only four of the eight pages, and once their ways are migrating it drops the records of the
+other four. A core reset then frees the entries.
+
+The Interface document states how long a sweep takes. Each bank walks its 512 sets over both of
+its SRAMs at one operation every two cycles, at the lowest priority, so a sweep without other
+traffic takes 1,024 cycles to its last selection and 4 more to its last write-back. Every counting
+record or table update that a bank serves while its sweep is pending delays the sweep by two
+cycles, and steady traffic on one bank holds it back without limit. The model therefore bounds a
+sweep for a stated amount of other work, up to 256 operations a bank:
+
+.. math::
+
+   T_{sweep} = 2 \times (512 + 256) + 4 = 1540 \text{ cycles}
+
+A sweep that started at *t* has passed every set by *t* + 1,540, and one running when decay is
+stopped may still pass a set until 1,540 cycles after the stop has reached the core. Sweeps run
+only in the decay case, where a bank serves at most 32 records while a sweep may be running (the
+two records of each of its 16 pages). At the full rate on uniformly hashed pages a sweep takes
+about 2,048 cycles, beyond the bound, so no run may keep decay on under such traffic.
+
+The model counts a sweep as certain only if it started no later than one interval, plus the
+64-cycle allowance for a register change, after the write of ``DECAY_INTERVAL``, and the bound
+has passed since. Because a start during a sweep is dropped, it counts later sweeps at a spacing
+of :math:`(\lfloor T_{sweep} / I \rfloor + 1) \times I` for an interval *I*. The decay case
+sets *I* = 1,540 + 64 = 1,604 cycles, longer than a sweep, so no start is dropped, and sends its
+first records 2 *I* + 1,540 + 128 = 4,876 cycles after the write, when the model counts at least
+one sweep.
+
+Hash
+----
+
+The hash case in ``latency`` takes eight pages that differ only in bits 32:24, which hold the base
+page's field XORed with 0x000, 0x001, 0x040, 0x07f, 0x080, 0x100, 0x180 and 0x1ff, so that the
+model puts them in all four slices and in sets that differ in bits 3 to 9. With a threshold of 4,
+four neighbours in each page's slice and set get two records each. The page then gets one record
+and takes the way of the lowest count and lowest number, which is the first neighbour's. That
+neighbour gets two more records, evicts the page in turn and stays below the threshold with a
+count of 2. A design that puts the page in another set leaves the neighbour in its way, brings it
+to the threshold and reads it from the link, which fails the run. Last, every page gets four
+records and is copied, and its link reads must name the model's slice as their slot.
+
+Capacity
+--------
+
+The capacity case ends ``copy``. After a core reset, with a threshold of 4 and decay off, slice 0
+gets one record for each of 4,096 pages, four in each of its 1,024 sets in set order. Every count
+is then 1, so the fill brings no page near the threshold. The sample is all eight pages at each of
+eight addresses of a bank's two SRAMs (set bits 8:1 equal to 0x00, 0x5a, 0xa5 and 0xff in bank 0,
+and 0x0f, 0x3c, 0xc3 and 0xf0 in bank 1), 64 pages with 16 in each counter SRAM and half of them in
+sets with bit 9 set. It is taken eight pages at a time, the upper SRAM first and the ways in
+reverse order. Each page gets three records, which bring a page that the slice still holds to the
+threshold. The eight pages fit the table, and their notices and retire intervals end before the
+next eight start. A page counts as missed when no link read of it has been seen once the link has
+been idle for 1,000 cycles. The run prints the figures ``capacity_sample_pages`` and
+``capacity_sample_missed`` and fails on any miss.
+
+A bank that used one SRAM for both halves of its set range would hold, after the fill, the last
+page of the upper set and three pages of the lower set at each address. The first sample page then
+enters the table, and every later one misses, allocates the counting way of the lowest count and
+evicts the next, so 56 of the 64 pages are missed.
+
 Running
 -------
 
@@ -341,6 +429,12 @@
   the exact pass count only where one line is stored to.
 - Decay is checked only through bounds: the start of the first sweep after an interval change is
   left open by the specification, so a count after a possible sweep keeps only its upper bound.
+  The sweep bound holds only for the light traffic of the decay case (section Decay).
+- The decay case checks that pages keep their ways in both SRAMs of bank 0 in slices 0 and 2 and
+  of bank 1 in slices 1 and 3. The four slices are one design, so every bank is covered, but not
+  in every slice.
+- The capacity case brings a sample of 64 of the 4,096 pages to the threshold. That every page is
+  held after the fill is not seen at the ports.
 - Frame grants are checked for membership in the pool and, where one page waits, for push
   order, not for the order among several waiting slices.
 - A ``FRAME_PUSH`` cut by a reset is checked only through the pool count afterwards.
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,14 +6,14 @@
 FLOW_HOME ?= /opt/orfs/flow
 BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
-BENCH_SRAMS := tb/sram/fakeram_256x64.sv tb/sram/fakeram7_64x256.sv
+BENCH_SRAMS := tb/sram/fakeram_256x128.sv tb/sram/fakeram7_64x256.sv
 BENCH_FILES := tb/pme_ref_pkg.sv tb/pme_bench_pkg.sv tb/pme_tb.sv
 BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_FILES)
 BENCH_PERIOD := 1.176
 BENCH_RUNS := throughput latency copy virus resets reset_crossing drain bist bist_fault review abort pool
 
 # plusargs of each run beyond +test=NAME
-BENCH_ARGS_bist_fault := +sram_stuck=u_slice2.*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400
+BENCH_ARGS_bist_fault := +sram_stuck=u_slice*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=4444
 BENCH_ARGS_pool := +seed=3
 
 # a run passes when its last line of its own is BENCH PASS
diff -ruN a/tb/gate/pme.f b/tb/gate/pme.f
--- a/tb/gate/pme.f
+++ b/tb/gate/pme.f
@@ -1,4 +1,4 @@
 rtl/pme_pkg.sv
-tb/sram/fakeram_256x64.sv
+tb/sram/fakeram_256x128.sv
 tb/sram/fakeram7_64x256.sv
 tb/gate/pme_bist_tb.sv
diff -ruN a/tb/gate/pme_slice.f b/tb/gate/pme_slice.f
--- a/tb/gate/pme_slice.f
+++ b/tb/gate/pme_slice.f
@@ -1,3 +1,3 @@
 rtl/pme_pkg.sv
-tb/sram/fakeram_256x64.sv
+tb/sram/fakeram_256x128.sv
 tb/gate/pme_slice_bist_tb.sv
diff -ruN a/tb/pme_bench_pkg.sv b/tb/pme_bench_pkg.sv
--- a/tb/pme_bench_pkg.sv
+++ b/tb/pme_bench_pkg.sv
@@ -681,6 +681,7 @@
     int first_write;
     int last_write;
     int link_reads;
+    int page_reads [page_t];
 
     // remap
     bit remap_prev_valid;
@@ -1370,6 +1371,7 @@
         end
         if (fresh) begin
           link_reads++;
+          page_reads[page] = page_reads.exists(page) ? page_reads[page] + 1 : 1;
           req_read = present(page, line, tag, now);
           req_page = page;
           req_line = line;
diff -ruN a/tb/pme_ref_pkg.sv b/tb/pme_ref_pkg.sv
--- a/tb/pme_ref_pkg.sv
+++ b/tb/pme_ref_pkg.sv
@@ -3,7 +3,7 @@
 
   // sizes
   localparam int SLICES = 4;
-  localparam int SETS = 512;
+  localparam int SETS = 1024;
   localparam int WAYS = 4;
   localparam int LINES = 64;
   localparam int MIG_ENTRIES = 8;
@@ -25,7 +25,12 @@
 
   // allowances where the timing is left open
   localparam int CONFIG_LATENCY = 64;
-  localparam int SWEEP_CYCLES = 2048;
+
+  // a sweep has passed every set this many cycles after its start: two for each of a bank's 512
+  // sets and for each of up to SWEEP_OPERATIONS other operations that the bank serves meanwhile,
+  // and four for the last write-back (Interface document, section Counting and migration)
+  localparam int SWEEP_OPERATIONS = 256;
+  localparam int SWEEP_CYCLES = 2 * (SETS / 2 + SWEEP_OPERATIONS) + 4;
   localparam int ALLOCATE_BOUND = 1024;
   localparam int RETIRE_SLACK = 16;
   localparam int RESTART_SLACK = 512;
@@ -83,27 +88,37 @@
     endfunction
   endclass
 
-  // page hashing
-  function automatic logic [10:0] page_hash(page_t page);
-    return page[10:0] ^ page[21:11] ^ page[32:22];
+  // page hashing: the 9-bit top field is aligned to the top of the hash, so every page bit reaches
+  // the slice bits
+  function automatic logic [11:0] page_hash(page_t page);
+    return page[11:0] ^ page[23:12] ^ {page[32:24], 3'b000};
   endfunction
 
   function automatic int page_slice(page_t page);
-    logic [10:0] h;
+    logic [11:0] h;
     h = page_hash(page);
-    return int'(h[10:9]);
+    return int'(h[11:10]);
   endfunction
 
   function automatic int page_set(page_t page);
-    logic [10:0] h;
+    logic [11:0] h;
     h = page_hash(page);
-    return int'(h[8:0]);
+    return int'(h[9:0]);
+  endfunction
+
+  function automatic page_t make_page(int slice, int set, logic [20:0] tag);
+    logic [11:0] h;
+    h = {slice[1:0], set[9:0]};
+    return {tag, h ^ tag[11:0] ^ {tag[20:12], 3'b000}};
+  endfunction
+
+  // counter geometry: bank is set bit 0, the SRAM within the bank set bit 9
+  function automatic int set_bank(int set);
+    return set % 2;
   endfunction
 
-  function automatic page_t make_page(int slice, int set, logic [21:0] tag);
-    logic [10:0] h;
-    h = {slice[1:0], set[8:0]};
-    return {tag, h ^ tag[10:0] ^ tag[21:11]};
+  function automatic int set_sram(int set);
+    return (set >> 9) % 2;
   endfunction
 
   function automatic line_key_t line_key(page_t page, int line);
@@ -211,7 +226,8 @@
       old_value[index] = (now >= settle[index]) ? new_value[index] : old_value[index];
       new_value[index] = value;
       settle[index] = now + CONFIG_LATENCY;
-      if (index == REG_DECAY) begin
+      // stopping decay keeps the first start of the sweeps that may still run
+      if (index == REG_DECAY && value[23:0] != 0) begin
         decay_first_low = now;
         decay_first_high = now + CONFIG_LATENCY + value;
       end
@@ -271,7 +287,7 @@
     int state [SLICES][SETS][WAYS];
     int low [SLICES][SETS][WAYS];
     int high [SLICES][SETS][WAYS];
-    bit [21:0] tag [SLICES][SETS][WAYS];
+    bit [20:0] tag [SLICES][SETS][WAYS];
     bit maybe [SLICES][SETS][WAYS];
     bit fuzzy [SLICES][SETS];
     int last_touch [SLICES][SETS];
@@ -306,41 +322,49 @@
       s = page_slice(page);
       set = page_set(page);
       for (int w = 0; w < WAYS; w++) begin
-        if (state[s][set][w] != WAY_INVALID && tag[s][set][w] == page[32:11]) begin
+        if (state[s][set][w] != WAY_INVALID && tag[s][set][w] == page[32:12]) begin
           return w;
         end
       end
       return -1;
     endfunction
 
-    // bounds on the number of sweeps that passed a set in (from, to]
+    // bounds on the number of sweeps that passed a set in (from, to]. A sweep that started before
+    // decay was stopped may run for SWEEP_CYCLES more, and a start that comes while a sweep runs is
+    // dropped, so the sweeps that surely passed are counted at the spacing that the bound allows.
     function void sweeps(int from, int to, output int least, output int most);
       int interval;
+      int spacing;
       int start;
+      int last_start;
+      bit stopped;
       interval = settings.new_value[REG_DECAY];
+      stopped = interval == 0;
       least = 0;
       most = 0;
-      if (interval == 0 && from >= settings.settle[REG_DECAY]) begin
+      if (stopped && from >= settings.settle[REG_DECAY] + SWEEP_CYCLES) begin
         return;
       end
-      if (interval == 0) begin
+      if (stopped) begin
         interval = settings.old_value[REG_DECAY];
         if (interval == 0) begin
           return;
         end
       end
+      last_start = (stopped && to > settings.settle[REG_DECAY]) ? settings.settle[REG_DECAY] : to;
       if (to > settings.decay_first_low) begin
         start = (from > settings.decay_first_low) ? from : settings.decay_first_low;
-        most = (to - start) / interval + 1;
+        most = (last_start > start) ? (last_start - start) / interval + 1 : 1;
       end
+      spacing = (SWEEP_CYCLES / interval + 1) * interval;
       if (to > settings.decay_first_high + SWEEP_CYCLES) begin
         start = (from > settings.decay_first_high) ? from : settings.decay_first_high;
-        least = (to - start - SWEEP_CYCLES) / interval;
+        least = (to - start - SWEEP_CYCLES) / spacing;
         if (least < 0) begin
           least = 0;
         end
       end
-      if (settings.new_value[REG_DECAY] == 0 && to >= settings.settle[REG_DECAY]) begin
+      if (stopped && to >= settings.settle[REG_DECAY]) begin
         least = 0;
       end
     endfunction
@@ -460,7 +484,7 @@
         end
         state[s][set][victim] = WAY_COUNTING;
         maybe[s][set][victim] = 1'b0;
-        tag[s][set][victim] = page[32:11];
+        tag[s][set][victim] = page[32:12];
         low[s][set][victim] = 1;
         high[s][set][victim] = 1;
         w = victim;
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -659,6 +659,31 @@
     return entry.frame;
   endfunction
 
+  function automatic int page_reads(page_t page);
+    return board.page_reads.exists(page) ? board.page_reads[page] : 0;
+  endfunction
+
+  // a core reset keeps committed entries, so these must have retired for it to leave the table empty
+  task automatic wait_table_free(int limit);
+    int waited;
+    int held;
+    waited = 0;
+    do begin
+      model.expire(cycle);
+      held = 0;
+      foreach (model.entries[page]) begin
+        held += (model.entries[page].state >= ENTRY_COMMITTED) ? 1 : 0;
+      end
+      if (held > 0) begin
+        wait_cycles(1);
+        waited++;
+      end
+    end while (held > 0 && waited < limit);
+    if (held > 0) begin
+      pme_log::error($sformatf("bench: %0d pages still in the table %0d cycles on", held, limit));
+    end
+  endtask
+
   function automatic int copying();
     int result;
     result = 0;
@@ -899,8 +924,8 @@
     // both banks reach the threshold in one cycle, with set and tag bits all ones and then all zeros
     for (int pattern = 0; pattern < 2; pattern++) begin
       pages.delete();
-      even_page = make_page(0, pattern ? 0 : 510, pattern ? 22'h000000 : 22'h3fffff);
-      odd_page = make_page(0, pattern ? 1 : 511, pattern ? 22'h000000 : 22'h3fffff);
+      even_page = make_page(0, pattern ? 0 : SETS - 2, pattern ? 21'h000000 : 21'h1fffff);
+      odd_page = make_page(0, pattern ? 1 : SETS - 1, pattern ? 21'h000000 : 21'h1fffff);
       used_set[0][page_set(even_page)] = 1'b1;
       used_set[0][page_set(odd_page)] = 1'b1;
       for (int k = 0; k < 4; k++) begin
@@ -1006,21 +1031,35 @@
     wait_idle(4000);
   endtask
 
-  // sets whose addresses hold every bit both ways, reserved for the decay case
-  function automatic int decay_set(int pattern, int bank);
-    return {pattern ? 8'haa : 8'h55, bank[0]};
+  // sets whose addresses hold every bit both ways, in both SRAMs of each bank
+  function automatic int decay_set(int pattern, int half, int bank);
+    return {half[0], pattern ? 8'haa : 8'h55, bank[0]};
+  endfunction
+
+  function automatic int decay_index(int slice, int bank, int half, int pattern, int way);
+    return (((slice * 2 + bank) * 2 + half) * 2 + pattern) * WAYS + way;
   endfunction
 
-  // a sweep halves every counting way, so the record that would have reached the threshold does not
+  // A sweep halves every counting way, so the record that would have reached the threshold does
+  // not. The pool is empty after the core reset, so a page that enters the table waits there and
+  // its next record gets peer_tracked.
   task automatic decay_case();
     page_t pages [$];
+    page_t kept [$];
+    int interval;
+    wait_idle(4000);
+    wait_table_free(2000);
+    core_reset();
+    wait_ready(600);
     set_threshold(8);
     for (int slice = 0; slice < SLICES; slice++) begin
       for (int bank = 0; bank < 2; bank++) begin
-        for (int pattern = 0; pattern < 2; pattern++) begin
-          for (int way = 0; way < WAYS; way++) begin
-            pages.push_back(make_page(slice, decay_set(pattern, bank), random.next()));
-            count_records(pages[pages.size() - 1], 7);
+        for (int half = 0; half < 2; half++) begin
+          for (int pattern = 0; pattern < 2; pattern++) begin
+            for (int way = 0; way < WAYS; way++) begin
+              pages.push_back(make_page(slice, decay_set(pattern, half, bank), random.next()));
+              count_records(pages[pages.size() - 1], 7);
+            end
           end
         end
       end
@@ -1029,14 +1068,102 @@
       wait_cycles(1);
     end
     wait_cycles(100);
-    apb_write(ADDR_DECAY, 1000);
-    wait_cycles(6000);
+
+    // The interval is longer than a sweep, so no start is dropped, and the wait covers the first
+    // start, a sweep and one more interval, so that the model counts at least one sweep.
+    interval = SWEEP_CYCLES + CONFIG_LATENCY;
+    apb_write(ADDR_DECAY, interval);
+    wait_cycles(2 * interval + SWEEP_CYCLES + 2 * CONFIG_LATENCY);
     foreach (pages[i]) begin
       access.push(i % 2, pages[i], 7, 1'b0);
     end
     wait_cycles(400);
+    foreach (pages[i]) begin
+      access.push(i % 2, pages[i], 8, 1'b0);
+    end
+    wait_cycles(100);
     apb_write(ADDR_DECAY, 0);
-    wait_cycles(200);
+    wait_cycles(CONFIG_LATENCY + SWEEP_CYCLES);
+
+    // Decay keeps every page in its way. In each slice the eight pages at one address of a bank's
+    // two SRAMs take the threshold of records, upper SRAM first, and every one must enter the
+    // table. A bank that folded set bit 9 away holds four of them, and once their ways are
+    // migrating it drops the records of the others. The pages go one a slice at a time, so that a
+    // way is written as migrating before the next page can take it.
+    for (int index = 0; index < 2 * WAYS; index++) begin
+      for (int slice = 0; slice < SLICES; slice++) begin
+        kept.push_back(pages[decay_index(slice, slice % 2, 1 - index / WAYS, slice / 2, WAYS - 1 - index % WAYS)]);
+        count_records(kept[kept.size() - 1], 8);
+      end
+      while (!access.idle()) begin
+        wait_cycles(1);
+      end
+      wait_cycles(32);
+    end
+    wait_cycles(100);
+    foreach (kept[i]) begin
+      access.push(i % 2, kept[i], 9, 1'b0);
+    end
+    wait_cycles(100);
+    foreach (kept[i]) begin
+      if (entry_state(kept[i]) != ENTRY_TRACKED) begin
+        pme_log::error($sformatf("decay: page %h (slice %0d set %h) is not in the table after the threshold of records that followed the sweeps",
+                                 kept[i], page_slice(kept[i]), page_set(kept[i])));
+      end
+    end
+
+    // the core reset frees the entries, which have no frame
+    core_reset();
+    wait_ready(600);
+  endtask
+
+  // R56: pages that differ only in bits 32:24. Four neighbours fill each one's set, and the page
+  // takes the way of the first neighbour, which then comes back, evicts the page and stays below
+  // the threshold. The pages are then copied, and their link reads name their slice as the slot.
+  task automatic hash_case();
+    logic [8:0] flips [8] = '{9'h000, 9'h001, 9'h040, 9'h07f, 9'h080, 9'h100, 9'h180, 9'h1ff};
+    page_t base;
+    page_t page;
+    page_t pages [$];
+    page_t neighbours [$];
+    int from;
+    set_threshold(4);
+    base = random.page();
+    foreach (flips[k]) begin
+      page = base;
+      page[32:24] = base[32:24] ^ flips[k];
+      pages.push_back(page);
+      used_set[page_slice(page)][page_set(page)] = 1'b1;
+      for (int way = 0; way < WAYS; way++) begin
+        neighbours.push_back(make_page(page_slice(page), page_set(page), random.next()));
+        if (neighbours[neighbours.size() - 1] == page) begin
+          neighbours[neighbours.size() - 1] = make_page(page_slice(page), page_set(page), ~page[32:12]);
+        end
+        count_records(neighbours[neighbours.size() - 1], 2);
+      end
+    end
+    foreach (pages[k]) begin
+      count_records(pages[k], 1);
+    end
+    foreach (pages[k]) begin
+      count_records(neighbours[WAYS * k], 2);
+    end
+    while (!access.idle()) begin
+      wait_cycles(1);
+    end
+    wait_cycles(100);
+    from = board.remapped.size();
+    foreach (pages[k]) begin
+      count_records(pages[k], 4);
+    end
+    wait_remaps(pages, 8000, "pages that differ only in bits 32:24", from);
+    foreach (pages[k]) begin
+      if (page_reads(pages[k]) == 0) begin
+        pme_log::error($sformatf("hash: page %h (slice %0d set %h) was never read from the link", pages[k],
+                                 page_slice(pages[k]), page_set(pages[k])));
+      end
+    end
+    wait_idle(4000);
   endtask
 
   task automatic run_latency();
@@ -1045,18 +1172,14 @@
     power_up();
     configure(4, 16, 4, 0);
     push_frames(16);
-    for (int slice = 0; slice < SLICES; slice++) begin
-      for (int bank = 0; bank < 2; bank++) begin
-        used_set[slice][decay_set(0, bank)] = 1'b1;
-        used_set[slice][decay_set(1, bank)] = 1'b1;
-      end
-    end
     entry_request_cases();
     top_up_frames(16);
     lowest_count_cases();
     migrating_way_cases();
     full_queue_case();
     decay_case();
+    push_frames(16);
+    hash_case();
     set_threshold(4);
     access.mode = GEN_UNIFORM;
     access.rate = 25;
@@ -1113,20 +1236,125 @@
     full_table_round(0, 100);
     full_table_round(1, 100);
     start_order_case();
+    capacity_case(0);
   endtask
 
-  // the pages of a full table: one round in each bank, the second with every set and tag bit flipped
+  // R54: four pages in every set of one slice, decay off, then a sample of them brought to the
+  // threshold in another order. The sample takes all eight pages at one address of a bank's two
+  // SRAMs at a time, which fit the table, upper SRAM first and the ways in reverse. A bank that held
+  // one SRAM's worth of pages would keep four of the eight and lose most of the others to the
+  // sample's own allocations.
+  task automatic capacity_case(int slice);
+    logic [7:0] addresses [8] = '{8'h00, 8'h5a, 8'ha5, 8'hff, 8'h0f, 8'h3c, 8'hc3, 8'hf0};
+    page_t fill [SETS][WAYS];
+    page_t batch [$];
+    page_t copied [$];
+    page_t missed [$];
+    int sampled;
+    int from;
+    int seen;
+    int quiet;
+    int set;
+    bit waiting;
+    access.mode = GEN_OFF;
+    wait_idle(8000);
+    wait_table_free(4000);
+    core_reset();
+    wait_ready(600);
+    configure(4, 4, 4, 0);
+    wait_cycles(2 * CONFIG_LATENCY);
+
+    // one record a page, so every count is 1; the top tag bits keep the four pages of a set apart
+    for (int index = 0; index < SETS; index++) begin
+      for (int way = 0; way < WAYS; way++) begin
+        fill[index][way] = make_page(slice, index, {way[1:0], 19'(random.next())});
+        access.push(way % 2, fill[index][way], way, 1'b0);
+      end
+    end
+    while (!access.idle()) begin
+      wait_cycles(1);
+    end
+    wait_cycles(100);
+    pme_log::note($sformatf("capacity: %0d pages filled into slice %0d", SETS * WAYS, slice));
+
+    // three more records bring a page that is still held to the threshold of 4
+    sampled = 0;
+    top_up_frames(16);
+    feeding = 1'b1;
+    fork
+      feed_frames(8);
+    join_none
+    foreach (addresses[a]) begin
+      batch.delete();
+      copied.delete();
+      for (int half = 1; half >= 0; half--) begin
+        set = {half[0], addresses[a], a >= 4};
+        for (int way = WAYS - 1; way >= 0; way--) begin
+          batch.push_back(fill[set][way]);
+        end
+      end
+      from = board.remapped.size();
+      foreach (batch[i]) begin
+        count_records(batch[i], 3);
+      end
+      sampled += batch.size();
+      while (!access.idle()) begin
+        wait_cycles(1);
+      end
+
+      // the slot copies the batch one page at a time; a page still unread once the link has been
+      // quiet for a while never entered the table
+      seen = board.link_reads;
+      quiet = 0;
+      waiting = 1'b1;
+      while (waiting && quiet < 1000) begin
+        wait_cycles(1);
+        quiet = (board.link_reads == seen) ? quiet + 1 : 0;
+        seen = board.link_reads;
+        waiting = 1'b0;
+        foreach (batch[i]) begin
+          waiting |= page_reads(batch[i]) == 0;
+        end
+      end
+      foreach (batch[i]) begin
+        if (page_reads(batch[i]) == 0) begin
+          missed.push_back(batch[i]);
+        end else begin
+          copied.push_back(batch[i]);
+        end
+      end
+      wait_remaps(copied, 4000, "capacity sample", from);
+      wait_table_free(2000);
+    end
+    feeding = 1'b0;
+    $display("FIGURE capacity_sample_pages %0d", sampled);
+    $display("FIGURE capacity_sample_missed %0d", missed.size());
+    if (missed.size() > 0) begin
+      int lost [4];
+      foreach (lost[i]) begin
+        lost[i] = 0;
+      end
+      foreach (missed[i]) begin
+        lost[2 * set_bank(page_set(missed[i])) + set_sram(page_set(missed[i]))]++;
+      end
+      pme_log::error($sformatf("capacity: %0d of %0d sample pages of slice %0d never entered the table (bank 0: %0d and %0d, bank 1: %0d and %0d, by SRAM), the first %h in set %h",
+                               missed.size(), sampled, slice, lost[0], lost[1], lost[2], lost[3], missed[0], page_set(missed[0])));
+    end
+  endtask
+
+  // the pages of a full table: one round in each bank and SRAM, the second with every set and tag
+  // bit flipped
   function automatic page_t table_page(int round, int slice, int index);
     logic [7:0] address;
-    logic [21:0] tag;
+    logic [20:0] tag;
     address = 8'h55 ^ 8'(index);
-    tag = 22'h2aaaaa ^ 22'(index * 5);
+    tag = 21'h0aaaaa ^ 21'(index * 5);
     if (round != 0) begin
       address = ~address;
       tag = ~tag;
     end
-    used_set[slice][{address, round[0]}] = 1'b1;
-    return make_page(slice, {address, round[0]}, tag);
+    used_set[slice][{round[0], address, round[0]}] = 1'b1;
+    return make_page(slice, {round[0], address, round[0]}, tag);
   endfunction
 
   // every slice fills its table, each page with records past the threshold; the notices are held
@@ -1798,9 +2026,12 @@
     // background makes a compare there fail
     for (int slice = 0; slice < SLICES; slice++) begin
       for (int bank = 0; bank < 2; bank++) begin
-        set = fresh_set(slice, bank);
-        for (int way = 0; way < WAYS; way++) begin
-          count_records(make_page(slice, set, random.next()), 1);
+        for (int half = 0; half < 2; half++) begin
+          set = fresh_set(slice, bank) % (SETS / 2) + half * (SETS / 2);
+          used_set[slice][set] = 1'b1;
+          for (int way = 0; way < WAYS; way++) begin
+            count_records(make_page(slice, set, random.next()), 1);
+          end
         end
       end
     end
