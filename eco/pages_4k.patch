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
