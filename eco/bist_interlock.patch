diff -ruN a/rtl/commit_control.sv b/rtl/commit_control.sv
--- a/rtl/commit_control.sv
+++ b/rtl/commit_control.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_enable,
+  input  logic hold,
 
   input  logic [SLICES-1:0] frame_req,
   output logic [SLICES-1:0] frame_grant,
@@ -174,7 +175,8 @@
     end
   end
 
-  assign pool_pop = grant_found & (pool_count != '0);
+  // no frame leaves the pool while held, so no copy can start
+  assign pool_pop = grant_found & (pool_count != '0) & ~hold;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/pme.sv b/rtl/pme.sv
--- a/rtl/pme.sv
+++ b/rtl/pme.sv
@@ -412,6 +412,7 @@
   logic access_ready;
   logic counters_clearing;
   logic bist_busy;
+  logic bist_hold;
   logic [LANES-1:0] verdict_valid;
   logic [LANES-1:0][1:0] verdict_code;
   logic [LANES-1:0][REQ_TAG_W-1:0] verdict_tag;
@@ -484,6 +485,7 @@
   logic bist_data;
   logic [2*SLICES-1:0] bist_all_zeros;
   logic [2*SLICES-1:0] bist_all_ones;
+  logic [SLICES-1:0] copied_line;
 
   copy_engine u_copy_engine (
     .clk             (clk_core),
@@ -495,7 +497,7 @@
     .rd_set          (rd_set),
     .rd_frame        (rd_frame),
     .rd_credit       (rd_credit),
-    .line_done       (line_done),
+    .line_done       (copied_line),
     .line_done_line  (line_done_line),
     .link_req_valid  (link_req_valid),
     .link_req_ready  (link_req_ready),
@@ -563,6 +565,7 @@
     .clk              (clk_core),
     .rst_n            (commit_rst_n),
     .test_enable      (test_enable),
+    .hold             (bist_hold),
     .frame_req        (frame_req),
     .frame_grant      (frame_grant),
     .frame_grant_value(frame_grant_value),
@@ -620,6 +623,11 @@
   assign mbist_done = bist_done;
   assign mbist_fail = bist_fail;
 
+  // A run since the last core reset holds the copy path. The staging SRAMs may hold bist data, so
+  // no line is reported copied and no frame is taken from the pool until the next core reset.
+  assign bist_hold = bist_busy | bist_done;
+  assign line_done = copied_line & ~{SLICES{bist_hold}};
+
   mbist_staging u_mbist_staging (
     .clk           (clk_core),
     .rst_n         (bist_rst_n),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,8 +50,9 @@
   on its way to the link when the page was seen),
 - local writes stay within 16 uncredited writes, go only to a frame granted from the pool to the
   page whose data they carry, and match the data that the link returned,
-- when a remap notice appears, every beat of its frame in local memory holds the page's newest
-  data, and local memory still holds every committed page with its ``local`` stores at the end,
+- when a remap notice appears, and at the first ``local`` verdict of a page after its commit and
+  after every core reset, every beat of its frame in local memory holds the page's newest data,
+  and local memory still holds every committed page with its ``local`` stores at the end,
 - ``access0_ready`` and ``access1_ready`` are low from edge *e* + 4 of a core reset until the
   counter clear is over,
 - the other levels that the Interface document fixes during a core reset, the counter clear, the
@@ -66,6 +67,15 @@
 The link model reads peer memory as it stood before the cycle in which the read was presented,
 so a store is seen only if its verdict came out in an earlier cycle.
 
+From a BIST start until the next core reset the staging SRAMs may hold BIST data, and the copy
+engine may write it to the frame of a page that was copying. The bench takes the start from its
+own request (the rise of ``mbist_start`` or the write to ``BIST_CTRL``). From then on it accepts a
+local write to such a frame whose data differ from the link's, and knows a page that took its frame
+before the start by its slot alone. The data checks above then fail any commit of that frame. The
+reference model stops counting at the same point, because the counter banks stay stopped until the
+core reset. A directed case can also fix the verdict code of a page from a given cycle on, and a
+notice for a page fixed to ``peer_tracked`` or ``peer`` fails the run.
+
 Where the specification leaves timing open, the model keeps bounds instead of one value: a count
 has a lower and an upper bound, a page that may have reached the threshold may or may not be in
 the table, and table changes seen only through the ports (entry, commit, abort, retire) take
@@ -162,7 +172,18 @@
    * - ``+test=bist``
      - BIST from ``BIST_CTRL`` and from ``mbist_start``, a second start while it runs, then a
        core reset and a copy. The run from the pin must raise ``mbist_done`` at exactly the edge
-       that the specification's Memory BIST section gives.
+       that the specification's Memory BIST section gives. Then the BIST interlock (R28), in two
+       cases with the link answering after 8 cycles at one beat a cycle, each starting from a
+       core reset: a run from the pin while pass 0 of a page is under way (4 lines written and
+       at most 48 read), and a run from ``BIST_CTRL`` with a frame pushed early in the run while
+       a page waits on an empty pool. In both, a page committed before the run has its notice on
+       offer at the start, and the MMU must take it within 200 cycles during the run. The page in
+       flight must get ``peer_tracked`` verdicts until the core reset, also for records taken
+       after the run has ended, and must send no notice. In the second case no link read may
+       appear and ``POOL_COUNT`` must read 1 until the core reset. After the reset
+       ``POOL_COUNT`` and ``COMMIT_COUNT`` read 0, the page in flight gets ``peer`` verdicts,
+       the committed page keeps ``local`` verdicts with its frame and data, and the page in
+       flight is copied and committed again with a new frame after the drain interval.
    * - ``+test=bist_fault +sram_stuck=u_slice2.g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400``
      - BIST from the register and the pin with one stuck bit, reported on ``mbist_fail``,
        ``BIST_CTRL`` and ``BIST_FAIL`` (counter SRAM 2 of slice 2), and the run from the pin
@@ -186,7 +207,12 @@
 The review cases of the design review map onto the runs as follows: R1, R2 and R4 in
 ``review``, R3 in ``abort``, R5 in every run, R6 and R8 in ``resets`` (with the four-state run
 from a random start), R7 in ``drain``, and R20 to R22, R24 and R25 in ``resets`` and every other
-run with a core reset.
+run with a core reset, and R28 in ``bist``.
+
+The interlock cases extend ``bist`` instead of adding runs, because sign-off allows twelve runs
+and the bench already has twelve. ``bist`` already runs a BIST from each source and then a core
+reset and a copy, which is the frame that both cases need, so the other eleven runs keep their
+plusargs and checks as they were.
 
 Figures
 -------
@@ -284,6 +310,17 @@
 - Frame grants are checked for membership in the pool and, where one page waits, for push
   order, not for the order among several waiting slices.
 - A ``FRAME_PUSH`` cut by a reset is checked only through the pool count afterwards.
+- The BIST interlock is checked through its effects at the ports. ``line_done`` and the frame grant
+  are internal, so a held page is checked by its verdicts, notices and link reads and the pool by
+  ``POOL_COUNT``. The start edge of a run from ``BIST_CTRL`` is not visible, so the rule that a
+  line reported done at or before the start edge keeps good data is not checked at its boundary:
+  both cases keep the page in flight far from the start and the end of its pass. The data that
+  the copy engine writes to a held page's frame are not checked, since the frame is never
+  committed and is lost at the core reset.
+- A hold that ends with the run instead of at the core reset is caught by the second case alone,
+  where the waiting page takes the frame once the run has ended. In the first case every line of
+  the page has been written during the run, and the page stays in ``COPY`` after the run either
+  way.
 - The staging SRAMs' BIST is not visible at the ports apart from its fail bits. After its last
   read it holds its done and the wrappers' BIST select for two more cycles, until that read's
   compare has set its fail bit. The counter SRAMs' run ends about 1,930 cycles later, and only
diff -ruN a/tb/pme_bench_pkg.sv b/tb/pme_bench_pkg.sv
--- a/tb/pme_bench_pkg.sv
+++ b/tb/pme_bench_pkg.sv
@@ -657,6 +657,15 @@
     int clear_to;
     bit bist_busy;
 
+    // from a BIST start until the next core reset, and the codes that directed cases fix per page
+    bit bist_hold;
+    int hold_writes;
+    logic [1:0] fixed_code [page_t];
+    int fixed_from [page_t];
+    string fixed_why [page_t];
+    int fixed_seen [page_t];
+    int fixed_wrong [page_t];
+
     // link and local memory
     bit req_prev_valid;
     bit req_prev_taken;
@@ -716,6 +725,8 @@
       quiet_to = 0;
       clear_to = 0;
       bist_busy = 1'b0;
+      bist_hold = 1'b0;
+      hold_writes = 0;
       req_prev_valid = 1'b0;
       req_prev_taken = 1'b0;
       req_page = '0;
@@ -751,6 +762,28 @@
       return now >= quiet_from && now < quiet_to;
     endfunction
 
+    function void bist_started();
+      bist_hold = 1'b1;
+      model.counting_stopped = 1'b1;
+    endfunction
+
+    // records of the page accepted from cycle from on must get this code
+    function void fix_code(page_t page, logic [1:0] code, int from, string why);
+      fixed_code[page] = code;
+      fixed_from[page] = from;
+      fixed_why[page] = why;
+      fixed_seen[page] = 0;
+      fixed_wrong[page] = 0;
+    endfunction
+
+    function void unfix(page_t page);
+      fixed_code.delete(page);
+    endfunction
+
+    function int fixed_verdicts(page_t page);
+      return fixed_seen.exists(page) ? fixed_seen[page] : 0;
+    endfunction
+
     // resets, sampled at the pins
     function void resets(logic core_n, logic apb_n, int now);
       if (core_n !== 1'b1 && !in_reset) begin
@@ -771,6 +804,10 @@
         foreach (credits[i]) begin
           credits[i].stale = 1'b1;
         end
+        bist_hold = 1'b0;
+        fixed_code.delete();
+        fixed_from.delete();
+        fixed_why.delete();
         engine_outstanding = 0;
         if (req_read != null) begin
           req_read.stale = 1'b1;
@@ -1078,6 +1115,16 @@
       int lookup;
       lookup = record.accepted + 3;
       entry = model.entries.exists(record.page) ? model.entries[record.page] : null;
+      if (fixed_code.exists(record.page) && record.accepted >= fixed_from[record.page]) begin
+        fixed_seen[record.page]++;
+        if (code != fixed_code[record.page]) begin
+          if (fixed_wrong[record.page] == 0) begin
+            pme_log::error($sformatf("page %h gets code %0d for the record accepted at cycle %0d, expected %0d (%s)",
+                                     record.page, code, record.accepted, fixed_code[record.page], fixed_why[record.page]));
+          end
+          fixed_wrong[record.page]++;
+        end
+      end
       if (code == 2'd3) begin
         pme_log::error($sformatf("verdict code 3 for page %h", record.page));
       end
@@ -1139,6 +1186,9 @@
       if (entry != null && code == CODE_LOCAL) begin
         if (entry.state >= ENTRY_COMMITTED && frame != entry.frame[23:0]) begin
           pme_log::error($sformatf("local verdict for page %h carries frame %h, the page was copied to %h", record.page, frame, entry.frame));
+        end else if (entry.state >= ENTRY_COMMITTED && !entry.data_checked) begin
+          entry.data_checked = 1'b1;
+          model.check_frame(entry, $sformatf("local verdict with frame %h", frame));
         end
       end
 
@@ -1362,7 +1412,9 @@
       if (valid !== 1'b1 || !judging(now)) begin
         return;
       end
-      if ($isunknown({frame_value, line_value, beat_value, data})) begin
+
+      // staging read while the BIST has the macro gives unknown data in four states
+      if ($isunknown({frame_value, line_value, beat_value}) || $isunknown(data) && !bist_hold) begin
         pme_log::error("local write with unknown fields");
       end
       frame = frame_value;
@@ -1391,7 +1443,7 @@
         // another page writing the frame means its owner aborted and returned it
         if (entry != null) begin
           if (!(staged_valid[entry.slice][line][beat] && staged[entry.slice][line][beat] === data)
-              && entry.state == ENTRY_TRACKED) begin
+              && entry.state == ENTRY_TRACKED && !bist_hold) begin
             if (model.abort_possible(entry, now)) begin
               model.abort(entry, now, "its frame written for another page");
             end else begin
@@ -1413,6 +1465,16 @@
             end
           end
         end
+
+        // the BIST may have overwritten staging, so a page that took its frame before the start is
+        // known by its slot alone
+        if (slot < 0 && bist_hold) begin
+          for (int s = 0; s < SLICES; s++) begin
+            if (slot_busy_page(s) && model.entries[model.slot_page[s]].frame < 0) begin
+              slot = (slot == -1) ? s : -2;
+            end
+          end
+        end
         if (slot < 0) begin
           pme_log::error($sformatf("local write to frame %h line %0d matches no page being copied", frame, line));
         end else begin
@@ -1432,7 +1494,11 @@
       end
       if (entry != null) begin
         if (!staged_valid[entry.slice][line][beat] || staged[entry.slice][line][beat] !== data) begin
-          pme_log::error($sformatf("local write of page %h line %0d beat %0d is not the data the link returned", entry.page, line, beat));
+          if (bist_hold) begin
+            hold_writes++;
+          end else begin
+            pme_log::error($sformatf("local write of page %h line %0d beat %0d is not the data the link returned", entry.page, line, beat));
+          end
         end
         if (!entry.outstanding[line] || entry.written[line][beat]) begin
           pme_log::error($sformatf("local write of page %h line %0d beat %0d without a read waiting for it", entry.page, line, beat));
@@ -1496,6 +1562,9 @@
           remap_page = page;
           remap_frame = frame;
           access.page_remapped(page, now);
+          if (fixed_code.exists(page) && fixed_code[page] != CODE_LOCAL) begin
+            pme_log::error($sformatf("remap notice for page %h with frame %h (%s)", page, frame, fixed_why[page]));
+          end
           if (!model.entries.exists(page)) begin
             pme_log::error($sformatf("remap notice for page %h, which is not in the table", page));
           end else begin
diff -ruN a/tb/pme_ref_pkg.sv b/tb/pme_ref_pkg.sv
--- a/tb/pme_ref_pkg.sv
+++ b/tb/pme_ref_pkg.sv
@@ -547,6 +547,7 @@
     int waiting_since;
     int passed_starts;
     int window_records;
+    bit data_checked;
 
     function new(page_t page_value, int now);
       page = page_value;
@@ -580,6 +581,7 @@
       waiting_since = -1;
       passed_starts = 0;
       window_records = 0;
+      data_checked = 1'b0;
     endfunction
 
     function bit copy_idle();
@@ -662,6 +664,7 @@
     int aborts;
     int clear_committed;
     int last_abort_passes;
+    bit counting_stopped;
 
     function new();
       settings = new();
@@ -671,6 +674,7 @@
       aborts = 0;
       clear_committed = 0;
       last_abort_passes = 0;
+      counting_stopped = 1'b0;
       for (int s = 0; s < SLICES; s++) begin
         slot_busy[s] = 1'b0;
         slot_page[s] = '0;
@@ -795,6 +799,11 @@
           certain = 1'b0;
         end
       end
+
+      // a BIST run stops the counter banks until the next core reset
+      if (counting_stopped) begin
+        return;
+      end
       reach = counters.count(page, now, has_entry, certain);
       if (reach == NEVER) begin
         return;
@@ -965,6 +974,7 @@
       frame_owner.delete();
       counters.clear(release_cycle);
       settings.core_restart(release_cycle);
+      counting_stopped = 1'b0;
       for (int s = 0; s < SLICES; s++) begin
         slot_busy[s] = 1'b0;
         slot_history[s].delete();
@@ -972,6 +982,7 @@
       foreach (entries[page]) begin
         pme_entry entry;
         entry = entries[page];
+        entry.data_checked = 1'b0;
         if (entry.state == ENTRY_ELIGIBLE || entry.state == ENTRY_TRACKED || clear_table) begin
           doomed.push_back(page);
         end else if (entry.state == ENTRY_RETIRE && entry.retire_low <= assert_cycle) begin
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -441,6 +441,9 @@
     if (address == ADDR_FRAME_PUSH) begin
       model.pool.push_back(data[23:0]);
     end
+    if (address == ADDR_BIST_CTRL && data[0]) begin
+      board.bist_started();
+    end
     apb_transfer(1'b1, address, data, unused, error, completed);
     if (completed && error != expect_error) begin
       pme_log::error($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
@@ -1717,6 +1720,7 @@
     #(period_ns * 0.37);
     mbist_start = 1'b1;
     rise = cycle;
+    board.bist_started();
     wait_cycles(16);
     mbist_start = 1'b0;
   endtask
@@ -1775,6 +1779,151 @@
     page = page_in(3);
     migrate(page, 4);
     wait_remap(page, 4000, "copy after the BIST");
+    bist_mid_copy();
+    bist_frame_push();
+  endtask
+
+  // after the run the ports take records until a bank queue is full, since counting stays stopped
+  task automatic hold_records(page_t held, page_t kept, string what);
+    board.fix_code(held, CODE_TRACKED, cycle, {what, ": in the table when the BIST started, so peer_tracked until the core reset"});
+    board.fix_code(kept, CODE_LOCAL, cycle, {what, ": committed before the BIST"});
+    for (int i = 0; i < 4; i++) begin
+      access.push(i % 2, held, i, 1'b0);
+    end
+    access.push(0, held, 2, 1'b1);
+    access.push(1, kept, 3, 1'b0);
+    access.push(0, kept, 4, 1'b1);
+    wait_cycles(300);
+    if (board.fixed_verdicts(held) == 0 || board.fixed_verdicts(kept) == 0) begin
+      pme_log::error($sformatf("bench: %s: %0d and %0d verdicts of the two pages between the end of the run and the core reset",
+                               what, board.fixed_verdicts(held), board.fixed_verdicts(kept)));
+    end
+  endtask
+
+  // the core reset frees the held page and empties the pool, and the committed page keeps its frame
+  task automatic after_hold(page_t held, page_t kept, string what);
+    core_reset();
+    wait_ready(600);
+    board.fix_code(held, CODE_PEER, cycle, {what, ": freed by the core reset after the BIST"});
+    board.fix_code(kept, CODE_LOCAL, cycle, {what, ": committed before the BIST and kept by the core reset"});
+    expect_register(ADDR_POOL_COUNT, 32'h1f, 0, {what, ": pool after the core reset"});
+    expect_register(ADDR_COMMIT_COUNT, 32'hffffffff, model.commits, {what, ": commit count after the core reset"});
+    if (model.pool.size() != 0 || entry_state(held) >= 0 || entry_state(kept) != ENTRY_RETIRE) begin
+      pme_log::error($sformatf("%s: after the core reset the model has %0d frames in the pool, page %h in state %0d (none expected) and page %h in state %0d (retire expected)",
+                               what, model.pool.size(), held, entry_state(held), kept, entry_state(kept)));
+    end
+    access.push(0, held, 5, 1'b0);
+    access.push(1, held, 6, 1'b0);
+    access.push(0, kept, 7, 1'b0);
+    wait_cycles(100);
+    if (board.fixed_verdicts(held) == 0 || board.fixed_verdicts(kept) == 0) begin
+      pme_log::error($sformatf("bench: %s: %0d and %0d verdicts of the two pages after the core reset",
+                               what, board.fixed_verdicts(held), board.fixed_verdicts(kept)));
+    end
+
+    // the slot copies again once the drain is over
+    board.unfix(held);
+    wait_cycles(DRAIN_CYCLES);
+    push_frames(1);
+    migrate(held, 4);
+    wait_remap(held, 4000, {what, ": page copied again after the core reset"});
+  endtask
+
+  // a BIST from the pin while a page copies at full rate, with the notice of a committed page on offer
+  task automatic bist_mid_copy();
+    page_t kept;
+    page_t page;
+    int rise;
+    logic [31:0] data;
+    logic [31:0] fail;
+    access.mode = GEN_OFF;
+    wait_idle(4000);
+    core_reset();
+    wait_ready(600);
+    configure(4, 20000, 4, 0);
+    wait_cycles(DRAIN_CYCLES);
+    push_frames(2);
+    mmu.hold = 1'b1;
+    kept = page_in(1);
+    migrate(kept, 4);
+    wait_notice(kept, 4000, "BIST mid-copy");
+    board.fix_code(kept, CODE_LOCAL, cycle, "BIST mid-copy: committed before the BIST");
+
+    page = page_in(0);
+    migrate(page, 4);
+    wait_entry(page, 2000, "BIST mid-copy");
+    board.fix_code(page, CODE_TRACKED, cycle, "BIST mid-copy: in COPY when the BIST started");
+    while (entry_state(page) == ENTRY_TRACKED && entry_writes(page) < 8) begin
+      wait_cycles(1);
+    end
+    if (entry_state(page) != ENTRY_TRACKED || entry_writes(page) == 0 || entry_pass0(page) > LINES - 16) begin
+      pme_log::error($sformatf("bench: BIST mid-copy: page %h is not mid-copy at the start (state %0d, %0d lines read, %0d writes)",
+                               page, entry_state(page), entry_pass0(page), entry_writes(page)));
+    end
+    pin_start(rise);
+
+    // the notice on offer goes out during the run
+    mmu.hold = 1'b0;
+    wait_remap(kept, 200, "BIST mid-copy: notice of a page committed before the run");
+    pin_wait(rise, 4000, "BIST mid-copy from the pin");
+    apb_read(ADDR_BIST_CTRL, data);
+    apb_read(ADDR_BIST_FAIL, fail);
+    pme_log::note($sformatf("BIST mid-copy: %0d lines of page %h read, %0d local writes with data other than the link's, BIST_CTRL %h, BIST_FAIL %h",
+                            entry_pass0(page), page, board.hold_writes, data, fail));
+    hold_records(page, kept, "BIST mid-copy");
+    after_hold(page, kept, "BIST mid-copy");
+  endtask
+
+  // a frame pushed during a BIST from BIST_CTRL while a page waits for one
+  task automatic bist_frame_push();
+    page_t kept;
+    page_t page;
+    logic [31:0] data;
+    int reads;
+    int took;
+    access.mode = GEN_OFF;
+    wait_idle(4000);
+    core_reset();
+    wait_ready(600);
+    wait_cycles(DRAIN_CYCLES);
+    push_frames(1);
+    mmu.hold = 1'b1;
+    kept = page_in(2);
+    migrate(kept, 4);
+    wait_notice(kept, 4000, "BIST frame push");
+    board.fix_code(kept, CODE_LOCAL, cycle, "BIST frame push: committed before the BIST");
+
+    page = page_in(3);
+    migrate(page, 4);
+    wait_cycles(100);
+    access.push(0, page, 1, 1'b0);
+    wait_entry(page, 2000, "BIST frame push");
+    board.fix_code(page, CODE_TRACKED, cycle, "BIST frame push: waiting for a frame when the BIST started");
+    expect_register(ADDR_POOL_COUNT, 32'h1f, 0, "BIST frame push: pool before the run");
+    reads = board.link_reads;
+    apb_write(ADDR_BIST_CTRL, 1);
+    data = '0;
+    for (int i = 0; i < 8 && !data[8]; i++) begin
+      apb_read(ADDR_BIST_CTRL, data);
+    end
+    if (!data[8]) begin
+      pme_log::error("BIST frame push: BIST_CTRL never showed the run busy");
+    end
+    board.bist_busy = 1'b1;
+
+    // the staging run is still on, so a frame taken now would be copied from BIST data
+    push_frames(1);
+    expect_register(ADDR_POOL_COUNT, 32'h1f, 1, "BIST frame push: frame pushed during the run");
+    mmu.hold = 1'b0;
+    wait_remap(kept, 200, "BIST frame push: notice of a page committed before the run");
+    bist_wait(20000, "BIST frame push", took);
+    hold_records(page, kept, "BIST frame push");
+    expect_register(ADDR_POOL_COUNT, 32'h1f, 1, "BIST frame push: pool after the run, before the core reset");
+    if (board.link_reads != reads) begin
+      pme_log::error($sformatf("BIST frame push: %0d link reads between the BIST start and the core reset (line 0 of page %h read %0d times)",
+                               board.link_reads - reads, page, entry_reads(page, 0)));
+    end
+    after_hold(page, kept, "BIST frame push");
   endtask
 
   task automatic run_bist_fault();
