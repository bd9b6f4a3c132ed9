diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 606c8d9..1dd9633 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -233,6 +233,8 @@ module apb_regs
   logic [31:0] local_read_data;
   logic transfer_start;
   logic access_start;
+  logic error_flag;
+  logic status_read;
 
   always_comb begin
     case (index)
@@ -241,7 +243,7 @@ module apb_regs
       INDEX_DECAY_INTERVAL: local_read_data = {8'd0, decay_interval};
       INDEX_REDO_LIMIT: local_read_data = {28'd0, redo_limit};
       INDEX_RETIRE_INTERVAL: local_read_data = {16'd0, retire_interval};
-      default: local_read_data = {28'd0, notice_sync, draining_sync, clearing_sync, core_reset_sync};
+      default: local_read_data = {27'd0, error_flag, notice_sync, draining_sync, clearing_sync, core_reset_sync};
     endcase
   end
 
@@ -307,6 +309,22 @@ module apb_regs
     end
   end
 
+  // transfer-error flag, STATUS bit 4: set by a transfer that completes with pslverr, cleared by a
+  // read of STATUS, which never fails itself, so set and clear never fall in one cycle. It is a
+  // register on the ungated pclk with its reset and hold in its data logic, like pready_q, and the
+  // pclk logic's reset alone clears it.
+  assign status_read = transfer_start & mapped & (index == INDEX_STATUS) & ~apb_pwrite;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      error_flag <= 1'b0;
+    end else if (access_phase && pready_q && pslverr_q) begin
+      error_flag <= 1'b1;
+    end else if (status_read) begin
+      error_flag <= 1'b0;
+    end
+  end
+
   // request fields for the core, held until the next request
   always_ff @(posedge pclk) begin
     if (access_start) begin
diff --git a/tb/README.rst b/tb/README.rst
index 694581e..f9ba644 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,7 +65,10 @@ The scoreboard checks what the Interface document fixes exactly, in every run:
   lanes are withdrawn at one edge, nothing is offered from that edge on, and no lane still offers
   at the last edge before ``rst_core_n`` rises,
 - after a core reset, the records that the endpoint keeps are taken in the order of their first
-  offer and ahead of every record not offered before (section Endpoint and MMU).
+  offer and ahead of every record not offered before (section Endpoint and MMU),
+- every read of ``STATUS`` returns the model's transfer-error flag in bit 4 (``ERROR``) and 0 in
+  bits 31:5. The model sets the flag at every transfer that completes with ``apb_pslverr``, clears
+  it at a read of ``STATUS`` after returning it, and clears it while ``presetn`` is low.
 
 The link model reads peer memory as it stood before the cycle in which the read was presented,
 so a store is seen only if its verdict came out in an earlier cycle.
@@ -221,6 +224,13 @@ and the bench already has twelve. ``bist`` already runs a BIST from each source
 reset and a copy, which is the frame that both cases need, so the other eleven runs keep their
 plusargs and checks as they were.
 
+The directed cases of the transfer-error flag extend existing runs for the same reason:
+``review`` has failures without wait states (unmapped offsets both ways, and writes to every
+read-only register, ``STATUS`` included), ``pool`` refused pushes, ``reset_crossing`` core-side
+transfers in a core reset, and ``resets`` each reset alone and both together. Reads of ``STATUS``
+directly after a failure and failures directly after a read of ``STATUS`` are made both with and
+without wait states.
+
 Figures
 -------
 
diff --git a/tb/pme_bench_pkg.sv b/tb/pme_bench_pkg.sv
index 3f51251..c4e9a10 100644
--- a/tb/pme_bench_pkg.sv
+++ b/tb/pme_bench_pkg.sv
@@ -786,6 +786,9 @@ package pme_bench_pkg;
 
     // resets, sampled at the pins
     function void resets(logic core_n, logic apb_n, int now);
+      if (apb_n !== 1'b1) begin
+        model.apb_reset();
+      end
       if (core_n !== 1'b1 && !in_reset) begin
         in_reset = 1'b1;
         reset_assert = now;
diff --git a/tb/pme_ref_pkg.sv b/tb/pme_ref_pkg.sv
index 3e6caec..d738013 100644
--- a/tb/pme_ref_pkg.sv
+++ b/tb/pme_ref_pkg.sv
@@ -666,9 +666,13 @@ package pme_ref_pkg;
     int last_abort_passes;
     bit counting_stopped;
 
+    // STATUS bit 4, on the pclk side
+    bit transfer_error;
+
     function new();
       settings = new();
       counters = new(settings);
+      transfer_error = 1'b0;
       version_count = 0;
       commits = 0;
       aborts = 0;
@@ -967,6 +971,25 @@ package pme_ref_pkg;
       end
     endfunction
 
+    // transfer-error flag: every transfer that completes with pslverr sets it, and a read of STATUS
+    // returns it and clears it; the value returned is that before the read
+    function bit apb_completed(bit status_read, bit error);
+      bit value;
+      value = transfer_error;
+      if (status_read) begin
+        transfer_error = 1'b0;
+      end
+      if (error) begin
+        transfer_error = 1'b1;
+      end
+      return value;
+    endfunction
+
+    // only the pclk logic's reset clears it
+    function void apb_reset();
+      transfer_error = 1'b0;
+    endfunction
+
     // core reset: uncommitted entries go, committed ones stay unless the table is cleared too
     function void core_reset(int release_cycle, bit clear_table, int assert_cycle);
       page_t doomed [$];
diff --git a/tb/pme_tb.sv b/tb/pme_tb.sv
index 4dba29c..20f6b3d 100644
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -16,6 +16,7 @@ module pme_tb;
   localparam logic [7:0] ADDR_BIST_CTRL = 8'h24;
   localparam logic [7:0] ADDR_BIST_FAIL = 8'h28;
   localparam logic [7:0] ADDR_STATUS = 8'h2c;
+  localparam logic [7:0] ADDR_UNMAPPED = 8'h30;
 
   localparam int CORE_RESET_CYCLES = 64;
   localparam int APB_RESET_CYCLES = 8;
@@ -195,6 +196,7 @@ module pme_tb;
   real watchdog_ns;
   real apb_start_ns;
   real apb_end_ns;
+  int apb_waits;
   real core_reset_ns;
   bit ready_prev;
   int ready_rise;
@@ -396,6 +398,8 @@ module pme_tb;
   task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                               output bit error, output bit completed);
     int wait_count;
+    bit status_read;
+    bit flag;
     read_data = '0;
     error = 1'b0;
     completed = 1'b0;
@@ -420,6 +424,7 @@ module pme_tb;
       end
       if (apb_pready === 1'b1) begin
         apb_end_ns = $realtime;
+        apb_waits = wait_count;
         read_data = apb_prdata;
         error = apb_pslverr === 1'b1;
         completed = 1'b1;
@@ -435,6 +440,16 @@ module pme_tb;
       end
       apb_cycle();
     end
+
+    // every read of STATUS against the model's transfer-error flag
+    if (completed) begin
+      status_read = !write && address == ADDR_STATUS;
+      flag = model.apb_completed(status_read, error);
+      if (status_read && read_data[31:4] !== {27'd0, flag}) begin
+        pme_log::error($sformatf("STATUS reads %h, the model expects bit 4 (ERROR) %0d and bits 31:5 clear",
+                                 read_data, flag));
+      end
+    end
     @(posedge pclk);
     #0.1;
     apb_psel = 1'b0;
@@ -497,6 +512,17 @@ module pme_tb;
     end
   endtask
 
+  // STATUS bit 4 as a directed case expects it, beside the model's check of every read
+  task automatic expect_error_flag(bit value, string what);
+    expect_register(ADDR_STATUS, 32'h10, {27'd0, value, 4'd0}, what);
+  endtask
+
+  function automatic void expect_waits(bit waits, string what);
+    if ((apb_waits > 0) != waits) begin
+      pme_log::error($sformatf("bench: %s completed after %0d wait states", what, apb_waits));
+    end
+  endfunction
+
   task automatic push_frames(int count);
     repeat (count) begin
       apb_write(ADDR_FRAME_PUSH, next_frame);
@@ -1323,6 +1349,7 @@ module pme_tb;
     page_t kept_notify;
     page_t cleared;
     logic [31:0] pool_before;
+    logic [31:0] data;
     int release_cycle;
     watchdog_ns = 120000.0;
     power_up();
@@ -1366,11 +1393,13 @@ module pme_tb;
     wait_notice(kept_notify, 4000, "notify entry");
     access.push(0, kept_retire, 5, 1'b1);
     access.push(1, kept_notify, 6, 1'b1);
+    apb_write(ADDR_ABORT_COUNT, 32'h0, 1'b1);
     wait_cycles(100);
     access.rate = 100;
     core_reset();
     release_cycle = cycle;
     check_first_access("core reset with committed entries", release_cycle);
+    expect_error_flag(1'b1, "flag set before a core reset alone, after it");
     push_frames(4);
     access.rate = 60;
     access.push(0, kept_retire, 7, 1'b1);
@@ -1385,6 +1414,7 @@ module pme_tb;
 
     // APB reset alone in traffic
     apb_read(ADDR_POOL_COUNT, pool_before);
+    apb_write(ADDR_STATUS, 32'h10, 1'b1);
     access.rate = 100;
     apb_reset();
     if (access0_ready !== 1'b1) begin
@@ -1397,6 +1427,7 @@ module pme_tb;
     expect_register(ADDR_RETIRE, 32'hffff, 64, "APB reset");
     expect_register(ADDR_POOL_COUNT, 32'h1f, pool_before, "pool across an APB reset");
     expect_register(ADDR_COMMIT_COUNT, 32'hffffffff, model.commits, "commits across an APB reset");
+    expect_error_flag(1'b0, "flag set before an APB reset alone, after it");
     access.rate = 60;
     configure(4, 3000, 4, 0);
 
@@ -1404,6 +1435,7 @@ module pme_tb;
     cleared = page_in(0);
     migrate(cleared, 4);
     wait_remap(cleared, 4000, "entry before both resets");
+    apb_read(ADDR_UNMAPPED, data, 1'b1);
     access.rate = 100;
     both_resets();
     release_cycle = cycle;
@@ -1413,7 +1445,7 @@ module pme_tb;
     access.push(0, cleared, 1, 1'b0);
     access.push(1, kept_retire, 2, 1'b0);
     wait_cycles(200);
-    expect_register(ADDR_STATUS, 32'h1, 32'h0, "status after both resets");
+    expect_register(ADDR_STATUS, 32'h11, 32'h0, "status after both resets");
     nested_reset();
     withdrawn_across_reset();
     committed_across_reset();
@@ -1561,16 +1593,26 @@ module pme_tb;
     watchdog_ns = 150000.0;
     power_up();
 
-    // core-side registers answer with pslverr during a core reset, status does not
+    // core-side registers answer with pslverr during a core reset, status does not; the reset is
+    // long enough for every transfer below to meet it, and each failure there sets the flag
     fork
-      core_reset();
+      core_reset(4 * CORE_RESET_CYCLES);
       begin
         wait_cycles(20);
-        expect_register(ADDR_STATUS, 32'h1, 32'h1, "status in a core reset");
+        expect_register(ADDR_STATUS, 32'h11, 32'h1, "status in a core reset");
         apb_read(ADDR_POOL_COUNT, data, 1'b1);
+        expect_waits(1'b1, "core-side read in a core reset");
+        expect_error_flag(1'b1, "flag right after a core-side read in a core reset");
+        apb_write(ADDR_FRAME_PUSH, next_frame, 1'b1);
+        next_frame++;
+        expect_waits(1'b1, "push in a core reset");
+        expect_error_flag(1'b1, "flag after a push in a core reset right after a STATUS read");
+        expect_error_flag(1'b0, "second read of the flag in a core reset");
+        apb_read(ADDR_COMMIT_COUNT, data, 1'b1);
       end
     join
     wait_ready(600);
+    expect_error_flag(1'b1, "flag set in a core reset, after it");
 
     for (int offset = 0; offset < 12; offset++) begin
       fork
@@ -1589,6 +1631,7 @@ module pme_tb;
           core_reset();
         end
       join
+      expect_error_flag(error, "flag after a transfer with a core reset in it");
 
       // the pclk side may finish a transfer normally for up to 40 ns after the core reset is asserted
       if (!completed) begin
@@ -1607,6 +1650,7 @@ module pme_tb;
 
     for (int offset = 0; offset < 12; offset++) begin
       apb_read(ADDR_POOL_COUNT, count);
+      apb_read(ADDR_UNMAPPED, data, 1'b1);
       fork
         apb_transfer(offset % 2, (offset % 2) ? ADDR_THRESHOLD : ADDR_POOL_COUNT, 32'd9, data, error, completed);
         begin
@@ -1614,6 +1658,7 @@ module pme_tb;
           apb_reset();
         end
       join
+      expect_error_flag(1'b0, "flag after an APB reset in a transfer");
       expect_register(ADDR_THRESHOLD, 32'hff, 64, "threshold after an APB reset in a transfer");
       expect_register(ADDR_POOL_COUNT, 32'h1f, count, "pool after an APB reset in a transfer");
       if (count[4:0] < 12) begin
@@ -1623,6 +1668,7 @@ module pme_tb;
     end
 
     for (int offset = 0; offset < 12; offset++) begin
+      apb_write(ADDR_UNMAPPED, 32'h0, 1'b1);
       fork
         begin
           model.pool.push_back(next_frame);
@@ -1634,6 +1680,7 @@ module pme_tb;
           both_resets();
         end
       join
+      expect_error_flag(1'b0, "flag after both resets in a transfer");
       wait_ready(600);
       expect_register(ADDR_POOL_COUNT, 32'h1f, 0, "pool after both resets in a transfer");
       push_frames(1);
@@ -1704,13 +1751,13 @@ module pme_tb;
       pme_log::error("bench: no read was in flight at the core reset");
     end
     wait_cycles(CLEAR_CYCLES + 40);
-    expect_register(ADDR_STATUS, 32'h6, 32'h4, "status in the drain interval");
+    expect_register(ADDR_STATUS, 32'h16, 32'h4, "status in the drain interval");
     link.latency_min = 20;
     link.latency_max = 40;
     local_memory.latency_min = 3;
     local_memory.latency_max = 8;
     wait_until(release_cycle + DRAIN_CYCLES + 64);
-    expect_register(ADDR_STATUS, 32'h7, 32'h0, "status after the drain interval");
+    expect_register(ADDR_STATUS, 32'h17, 32'h0, "status after the drain interval");
     push_frames(4);
     migrate(page, 4);
     wait_remap(page, 5000, "same slot after the drain");
@@ -1985,6 +2032,46 @@ module pme_tb;
     bist_check(1'b1, mask, "BIST from the pin with a stuck bit");
   endtask
 
+  // STATUS bit 4 with failures that have no wait state
+  task automatic error_flag_cases();
+    logic [31:0] data;
+    logic [7:0] unmapped [$];
+    logic [7:0] read_only [$];
+    unmapped = '{8'h30, 8'h3c, 8'h40, 8'hac, 8'h2e, 8'h01};
+    read_only = '{ADDR_POOL_COUNT, ADDR_COMMIT_COUNT, ADDR_ABORT_COUNT, ADDR_BIST_FAIL, ADDR_STATUS};
+
+    // successful transfers leave it clear
+    apb_read(ADDR_THRESHOLD, data);
+    apb_read(ADDR_POOL_COUNT, data);
+    apb_read(ADDR_FRAME_PUSH, data);
+    expect_error_flag(1'b0, "flag after successful transfers");
+    expect_error_flag(1'b0, "second read of the flag after successful transfers");
+
+    // unmapped offsets both ways, and writes to read-only registers; each failure directly follows a
+    // read of STATUS and is directly followed by one
+    foreach (unmapped[i]) begin
+      apb_read(unmapped[i], data, 1'b1);
+      expect_waits(1'b0, "read of an unmapped offset");
+      expect_error_flag(1'b1, $sformatf("flag right after a read of unmapped offset %h", unmapped[i]));
+      apb_write(unmapped[i], 32'hffffffff, 1'b1);
+      expect_error_flag(1'b1, $sformatf("flag right after a write to unmapped offset %h", unmapped[i]));
+    end
+    foreach (read_only[i]) begin
+      apb_write(read_only[i], 32'hffffffff, 1'b1);
+      expect_waits(1'b0, "write to a read-only register");
+      expect_error_flag(1'b1, $sformatf("flag right after a write to read-only offset %h", read_only[i]));
+    end
+    expect_error_flag(1'b0, "second read of the flag after failures");
+
+    // transfers to other registers neither clear nor set it
+    apb_write(ADDR_UNMAPPED, 32'h0, 1'b1);
+    apb_write(ADDR_REDO, 4);
+    apb_read(ADDR_CTRL, data);
+    apb_read(ADDR_COMMIT_COUNT, data);
+    expect_error_flag(1'b1, "flag after a failure and successful transfers");
+    expect_error_flag(1'b0, "second read of the flag after successful transfers");
+  endtask
+
   task automatic run_review();
     page_t page;
     pme_entry entry;
@@ -1993,6 +2080,7 @@ module pme_tb;
     power_up();
     configure(4, 200, 4, 0);
     push_frames(16);
+    error_flag_cases();
     link.latency_min = 10;
     link.latency_max = 10;
     local_memory.latency_min = 40;
@@ -2276,9 +2364,17 @@ module pme_tb;
     wait_idle(4000);
     push_frames(16);
     expect_register(ADDR_POOL_COUNT, 32'h1f, 16, "full pool");
+    expect_error_flag(1'b0, "flag after 16 pushes");
+    apb_write(ADDR_FRAME_PUSH, next_frame, 1'b1);
+    next_frame++;
+    expect_waits(1'b1, "refused push");
+    expect_error_flag(1'b1, "flag right after a refused push");
     apb_write(ADDR_FRAME_PUSH, next_frame, 1'b1);
     next_frame++;
+    expect_waits(1'b1, "refused push");
     expect_register(ADDR_POOL_COUNT, 32'h1f, 16, "push refused");
+    expect_error_flag(1'b1, "flag after a push refused right after a STATUS read");
+    expect_error_flag(1'b0, "second read of the flag after refused pushes");
     page = page_in(3);
     count = model.pool[0];
     migrate(page, 4);
