Bench patch of release 1.4.1: STATUS[15:8] bad_block_count

STATUS now carries the bad block count in bits [15:8], so the locked check
that bits [15:2] of a STATUS read are zero fails after the first bad block.
read_status keeps bits [7:2] at zero and core_ready set, and judges
frame_error, the bad block count and the update count together against the
reference. The reference counts each bad block in the cycle after its
breaking beat, stops at 255 and clears on a core reset, and ignores blocks
that start during a reset or the fill, as it already did. The vectors
predate both counts, so a vector read of STATUS compares bits [7:0] exactly
and the reference judges the two counts. expect_status of the update_count
run takes the bad block count as well.

The update_count run goes on with the bad block checks: 266 bad blocks of
both kinds with enable clear and set, read before, at and after
saturation; writes to STATUS that clear frame_error and leave the count; a
register reset that leaves it; a core reset that clears it, with bad
blocks during the reset and in the fill that are not counted; and reads
served from two cycles before to two cycles after the cycle in which a
block becomes bad, each judged in its one cycle.

diff -ru a/tb/iqc_bench.svh b/tb/iqc_bench.svh
--- a/tb/iqc_bench.svh
+++ b/tb/iqc_bench.svh
@@ -420,15 +420,16 @@
   read_status(result);
 endtask
 
-// STATUS[15:2] must be zero, and the reference judges frame_error together
-// with the update count in [31:16]
+// STATUS[7:2] must be zero, and the reference judges frame_error together
+// with the bad block count in [15:8] and the update count in [31:16]
 task automatic read_status(output access_t result, input bit now = 1'b0);
   string reason;
   csr_access(1'b0, ADDR_STATUS, '0, result, now);
   if (result.abandoned) return;
-  if (result.data[15:2] !== 14'h0 || result.data[1] !== 1'b1)
+  if (result.data[7:2] !== 6'h0 || result.data[1] !== 1'b1)
     fail($sformatf("STATUS read %08h; core_ready must be 1 whenever the core answers", result.data));
-  reason = board.status_read(result.data[0], int'(result.data[31:16]), read_low(result), result.acknowledged);
+  reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), read_low(result),
+                             result.acknowledged);
   if (reason != "") fail(reason);
 endtask
 
@@ -688,16 +689,17 @@
   commands_done = 1'b1;
 endtask
 
-// The vectors predate the update count in STATUS[31:16]. They give bits
-// [15:0], and the reference judges the count.
+// The vectors predate the bad block count in STATUS[15:8] and the update
+// count in [31:16]. They give bits [7:0], and the reference judges both
+// counts.
 task automatic check_vector_value(input logic [15:0] addr, input access_t result, input logic [31:0] expected,
                                   input string where);
   string reason;
   bit status = (addr == ADDR_STATUS);
-  if (status ? result.data[15:0] !== expected[15:0] : result.data !== expected)
+  if (status ? result.data[7:0] !== expected[7:0] : result.data !== expected)
     fail($sformatf("vector read of %04h %s gave %08h, expected %08h", addr, where, result.data, expected));
   if (!status) return;
-  reason = board.count_read(int'(result.data[31:16]), read_low(result), result.acknowledged);
+  reason = board.count_read(int'(result.data[15:8]), int'(result.data[31:16]), read_low(result), result.acknowledged);
   if (reason != "") fail($sformatf("vector read of %04h %s: %s", addr, where, reason));
 endtask
 
@@ -708,7 +710,7 @@
   return $sformatf("tests/cases/vectors_l%0d/", EST_LANES);
 endfunction
 
-// A vector run that reads STATUS needs the reference for the update count
+// A vector run that reads STATUS needs the reference for the counts
 function automatic bit vectors_read_status(input string name);
   string file = {vector_folder(name), name, ".cmd"};
   bit found = 1'b0;
diff -ru a/tb/iqc_reference.sv b/tb/iqc_reference.sv
--- a/tb/iqc_reference.sv
+++ b/tb/iqc_reference.sv
@@ -47,6 +47,13 @@
   localparam int SWAP_CYCLE = 49;
   localparam int COUNT_LOG = 16;
 
+  // A block becomes bad in the cycle after its breaking beat is on bin_in,
+  // and STATUS[15:8] counts it at the end of that cycle. The log keeps more
+  // entries than the update count's because bad blocks can come every cycle.
+  localparam int BAD_DELAY = 1;
+  localparam int BAD_LIMIT = 255;
+  localparam int BAD_LOG = 64;
+
   // arithmetic
 
   function automatic int saturate(input longint value, input int bits);
@@ -326,6 +333,7 @@
     bit [15:0] seed;
     longint   error_log [$];
     count_t   count_log [$];
+    count_t   bad_log [$];
     beat_t    expected [$];
     string    note;
 
@@ -347,6 +355,7 @@
       pending = null;
       seed = 16'hACE1;
       count_log.push_back(zero_count);
+      bad_log.push_back(zero_count);
       note = "";
     endfunction
 
@@ -364,6 +373,7 @@
       twin.seed = seed;
       twin.error_log = error_log;
       twin.count_log = count_log;
+      twin.bad_log = bad_log;
       twin.expected = expected;
       twin.note = note;
       return twin;
@@ -393,6 +403,12 @@
       while (count_log.size() > COUNT_LOG) void'(count_log.pop_front());
     endfunction
 
+    function void log_bad(int value, longint from_cycle, int overlap);
+      count_t entry = '{value: value, from_cycle: from_cycle, overlap: overlap};
+      bad_log.push_back(entry);
+      while (bad_log.size() > BAD_LOG) void'(bad_log.pop_front());
+    endfunction
+
     function longint signature();
       longint hash = 7;
       hash = mix(hash, longint'(version));
@@ -412,6 +428,8 @@
       /*verilator unroll_disable*/
       foreach (count_log[i]) hash = mix(mix(hash, longint'(count_log[i].value)), count_log[i].from_cycle);
       /*verilator unroll_disable*/
+      foreach (bad_log[i]) hash = mix(mix(hash, longint'(bad_log[i].value)), bad_log[i].from_cycle);
+      /*verilator unroll_disable*/
       foreach (expected[i]) begin
         hash = mix(hash, expected[i].cycle);
         hash = mix(hash, longint'({expected[i].optional, expected[i].start}));
@@ -428,6 +446,7 @@
       acc_set zero_acc = new(t, RESET_SLIP);
       beat_t kept [$];
       count_t counts [$];
+      count_t bads [$];
       zero_coef.seal();
       zero_acc.seal();
       /*verilator unroll_disable*/
@@ -447,6 +466,10 @@
       foreach (count_log[i]) if (count_log[i].from_cycle <= t + RESET_SLIP) counts.push_back(count_log[i]);
       count_log = counts;
       log_count(0, t, RESET_SLIP + 1);
+      /*verilator unroll_disable*/
+      foreach (bad_log[i]) if (bad_log[i].from_cycle <= t + RESET_SLIP) bads.push_back(bad_log[i]);
+      bad_log = bads;
+      log_bad(0, t, RESET_SLIP + 1);
       version = defaults_version;
       accepting = 1'b0;
       window_count = 0;
@@ -475,8 +498,10 @@
 
       // bad block: no output, window and pending update dropped
       if (!good) begin
+        int bad = bad_log[bad_log.size() - 1].value;
         error_log.push_back(t_error);
         while (error_log.size() > 8) void'(error_log.pop_front());
+        if (bad < BAD_LIMIT) log_bad(bad + 1, t_error + BAD_DELAY, 0);
         window_count = 0;
         pending = null;
         if (cfg.enable) begin
@@ -709,6 +734,27 @@
       return text;
     endfunction
 
+    // The same for the bad block count
+    function longint bad_ends(int i);
+      if (i + 1 >= bad_log.size()) return NEVER;
+      return bad_log[i + 1].from_cycle + bad_log[i + 1].overlap - 1;
+    endfunction
+
+    function bit bad_possible(int value, longint low, longint high);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < bad_log.size(); i++)
+        if (bad_log[i].from_cycle <= high && bad_ends(i) >= low && bad_log[i].value == value) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function string bad_candidates(longint low, longint high);
+      string text = "";
+      /*verilator unroll_disable*/
+      for (int i = 0; i < bad_log.size(); i++)
+        if (bad_log[i].from_cycle <= high && bad_ends(i) >= low) text = {text, $sformatf(" %0d", bad_log[i].value)};
+      return text;
+    endfunction
+
     function string coef_candidates(int slot, int unit, longint low, longint high);
       string text = "";
       /*verilator unroll_disable*/
@@ -988,10 +1034,10 @@
       return "";
     endfunction
 
-    // frame_error and the update count at a read served in [low, high]: the
-    // last event before the read decides, and each event is only known
-    // within its own window.
-    function bit status_possible(block_model model, bit value, int count, longint low, longint high);
+    // frame_error, the bad block count and the update count at a read served
+    // in [low, high]: the last event before the read decides, and each event
+    // is only known within its own window.
+    function bit status_possible(block_model model, bit value, int bad, int count, longint low, longint high);
       status_event_t events [$] = status_events;
       /*verilator unroll_disable*/
       foreach (model.error_log[i]) begin
@@ -1004,7 +1050,7 @@
       /*verilator unroll_disable*/
       for (longint at = low; at <= high; at++) begin
         bit none_before = 1'b1;
-        if (!model.count_possible(count, at, at)) continue;
+        if (!model.count_possible(count, at, at) || !model.bad_possible(bad, at, at)) continue;
         /*verilator unroll_disable*/
         foreach (events[i]) if (events[i].low <= at) none_before = 1'b0;
         if (none_before && value == 1'b0) return 1'b1;
@@ -1022,15 +1068,16 @@
       return 1'b0;
     endfunction
 
-    function string status_read(bit frame_error, int count, longint low, longint high);
+    function string status_read(bit frame_error, int bad, int count, longint low, longint high);
       block_model kept [$];
       string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
+      string bads = (live.size() > 0) ? live[0].bad_candidates(low, high) : "";
       /*verilator unroll_disable*/
-      foreach (live[h]) if (status_possible(live[h], frame_error, count, low, high)) kept.push_back(live[h]);
+      foreach (live[h]) if (status_possible(live[h], frame_error, bad, count, low, high)) kept.push_back(live[h]);
       live = kept;
       if (live.size() == 0)
-        return $sformatf("STATUS read frame_error %0d and update count %0d, which no ordering of errors, clears and swaps allows (counts in the read's cycles:%s)",
-                         frame_error, count, counts);
+        return $sformatf("STATUS read frame_error %0d, bad block count %0d and update count %0d, which no ordering of errors, clears, bad blocks and swaps allows (in the read's cycles, bad block counts:%s, update counts:%s)",
+                         frame_error, bad, count, bads, counts);
       return "";
     endfunction
 
@@ -1041,13 +1088,23 @@
       return model.count_log[model.count_log.size() - 1].from_cycle;
     endfunction
 
-    function string count_read(int count, longint low, longint high);
+    // The counts alone, where the rest of the word is checked elsewhere
+    function string count_read(int bad, int count, longint low, longint high);
       block_model kept [$];
       string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
+      string bads = (live.size() > 0) ? live[0].bad_candidates(low, high) : "";
       /*verilator unroll_disable*/
-      foreach (live[h]) if (live[h].count_possible(count, low, high)) kept.push_back(live[h]);
+      foreach (live[h]) begin
+        bit agree = 1'b0;
+        /*verilator unroll_disable*/
+        for (longint at = low; at <= high; at++)
+          if (live[h].count_possible(count, at, at) && live[h].bad_possible(bad, at, at)) agree = 1'b1;
+        if (agree) kept.push_back(live[h]);
+      end
       live = kept;
-      if (live.size() == 0) return $sformatf("STATUS update count read %0d, expected one of%s", count, counts);
+      if (live.size() == 0)
+        return $sformatf("STATUS bad block count read %0d and update count %0d, expected one of%s and one of%s",
+                         bad, count, bads, counts);
       return "";
     endfunction
   endclass
diff -ru a/tb/iqc_tests.svh b/tb/iqc_tests.svh
--- a/tb/iqc_tests.svh
+++ b/tb/iqc_tests.svh
@@ -886,9 +886,10 @@
 
 // A STATUS read that the reference judges, and that must also be exactly
 // the word given
-task automatic expect_status(input int count, input bit frame_error, input string what, input bit now = 1'b0);
+task automatic expect_status(input int count, input int bad, input bit frame_error, input string what,
+                             input bit now = 1'b0);
   access_t result;
-  logic [31:0] expected = {16'(count), 14'h0, 1'b1, frame_error};
+  logic [31:0] expected = {16'(count), 8'(bad), 6'h0, 1'b1, frame_error};
   read_status(result, now);
   if (result.abandoned) fail($sformatf("%s: the STATUS read was abandoned", what));
   if (result.data !== expected) fail($sformatf("%s: STATUS read %08h, expected %08h", what, result.data, expected));
@@ -947,7 +948,7 @@
         if (cycle + 1 != served) fail($sformatf("serve cycle %0d predicted, the edges give %0d", served, cycle + 1));
       end
     join
-    reason = board.status_read(result.data[0], int'(result.data[31:16]), served, served);
+    reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), served, served);
     if (reason != "") fail($sformatf("read served at offset %0d from a swap: %s", offset, reason));
   end
   $display("update count: reads served at all %0d offsets from a swap, its own cycle included", period);
@@ -960,36 +961,36 @@
 
   // from start-up, where both resets came from a scrambled state
   wait_ready();
-  expect_status(0, 1'b0, "after start-up");
+  expect_status(0, 0, 1'b0, "after start-up");
 
   // the shortest windows (one block at 8 lanes, two at 4), where block
   // n + 1 swaps the update, also after an idle gap
   configure(make_config(1, 0, MIN_WINDOW, 1));
   good_blocks_in(6 << MIN_WINDOW);
   idle(LATENCY + 40);
-  expect_status(5, 1'b0, "after six of the shortest windows");
+  expect_status(5, 0, 1'b0, "after six of the shortest windows");
   idle(300);
   good_blocks_in(1);
   idle(LATENCY + 40);
-  expect_status(6, 1'b0, "after block n + 1 came behind an idle gap");
+  expect_status(6, 0, 1'b0, "after block n + 1 came behind an idle gap");
 
   // four-block windows, counted from 0 after a core reset
   core_reset(32);
-  expect_status(0, 1'b0, "in the first cycle after a core reset");
+  expect_status(0, 0, 1'b0, "in the first cycle after a core reset");
   configure(make_config(1, 0, 2, 2));
   good_blocks_in(13);
   idle(LATENCY + 40);
-  expect_status(3, 1'b0, "after three four-block windows and block n + 1");
+  expect_status(3, 0, 1'b0, "after three four-block windows and block n + 1");
 
   // windows that close with freeze set and swap nothing
   configure(make_config(1, 1, 2, 2));
   good_blocks_in(11);
   idle(LATENCY + 40);
-  expect_status(3, 1'b0, "after three windows closed with freeze set");
+  expect_status(3, 0, 1'b0, "after three windows closed with freeze set");
   configure(make_config(1, 0, 2, 2));
   good_blocks_in(5);
   idle(LATENCY + 40);
-  expect_status(4, 1'b0, "after the first window with freeze clear again");
+  expect_status(4, 0, 1'b0, "after the first window with freeze clear again");
 
   // enable cleared before the swap, so block n + 1 drops the update. The
   // first block, with enable clear, ends the four-block window in progress.
@@ -1000,7 +1001,7 @@
   configure(make_config(0, 0, 1, 2));
   good_blocks_in(1);
   idle(LATENCY + 40);
-  expect_status(4, 1'b0, "after block n + 1 came with enable clear");
+  expect_status(4, 0, 1'b0, "after block n + 1 came with enable clear");
 
   // enable cleared after the swap, which is counted, then blocks with
   // enable clear that close no window
@@ -1009,7 +1010,7 @@
   configure(make_config(0, 0, 1, 2));
   good_blocks_in(4);
   idle(LATENCY + 40);
-  expect_status(5, 1'b0, "after enable was cleared behind a swap");
+  expect_status(5, 0, 1'b0, "after enable was cleared behind a swap");
 
   // updates dropped by a bad block n + 1 and by a bad last block of a window
   configure(make_config(1, 0, 1, 2));
@@ -1022,15 +1023,15 @@
   send_block(0, 20);
   good_blocks_in(4);
   idle(LATENCY + 40);
-  expect_status(6, 1'b1, "after updates dropped by bad blocks");
+  expect_status(6, 2, 1'b1, "after updates dropped by bad blocks");
 
   // a write reaches bit 0 alone
   csr_write(ADDR_STATUS, 32'hFFFF_0000);
-  expect_status(6, 1'b1, "after a write of FFFF0000");
+  expect_status(6, 2, 1'b1, "after a write of FFFF0000");
   csr_write(ADDR_STATUS, 32'h5A5A_FFFE);
-  expect_status(6, 1'b1, "after a write of 5A5AFFFE");
+  expect_status(6, 2, 1'b1, "after a write of 5A5AFFFE");
   csr_write(ADDR_STATUS, 32'hA5A5_0001);
-  expect_status(6, 1'b0, "after a write of A5A50001");
+  expect_status(6, 2, 1'b0, "after a write of A5A50001");
 
   // reads that meet a swap
   configure(make_config(1, 0, 0, 1));
@@ -1047,14 +1048,14 @@
     core_reset(32);
     begin
       repeat (4) @(negedge core_clk);
-      expect_status(0, 1'b0, "raised during a core reset");
+      expect_status(0, 0, 1'b0, "raised during a core reset");
     end
   join
   settle(READY_MAX + CONFIG_SETTLE + 8 * 32);
   read_count(earlier);
   if (earlier == 0) fail("no update counted under traffic after a core reset");
   core_reset(32);
-  expect_status(0, 1'b0, "in the first cycle after a core reset in mid-traffic");
+  expect_status(0, 0, 1'b0, "in the first cycle after a core reset in mid-traffic");
   settle(READY_MAX + CONFIG_SETTLE + 8 * 32);
 
   // register reset in mid-traffic, which abandons a read and leaves the
@@ -1088,11 +1089,200 @@
       reg_reset(4);
     end
   join
-  expect_status(0, 1'b0, "in the first cycle after both resets", 1'b1);
+  expect_status(0, 0, 1'b0, "in the first cycle after both resets", 1'b1);
   stop_traffic();
   idle(LATENCY + 40);
   check_status();
   $display("update count: up to %0d hypotheses were open at once", board.peak);
+  bad_block_count();
+endtask
+
+//------------------------------------------------------------------------
+// bad block count: STATUS[15:8] up to saturation, across writes and
+// resets, and reads served as a block becomes bad (in the update_count run)
+//------------------------------------------------------------------------
+
+// A STATUS read that the reference judges, with the bad block count and
+// frame_error given exactly
+task automatic expect_bad(input int bad, input bit frame_error, input string what, input bit now = 1'b0);
+  access_t result;
+  read_status(result, now);
+  if (result.abandoned) fail($sformatf("%s: the STATUS read was abandoned", what));
+  if (result.data[15:8] !== 8'(bad) || result.data[0] !== frame_error)
+    fail($sformatf("%s: STATUS read %08h, expected bad block count %0d and frame_error %0d", what, result.data, bad,
+                   frame_error));
+endtask
+
+// Bad blocks back to back, each broken at a beat from 1 to 31 that moves
+// from block to block. Most are broken by the next block's start and every
+// fourth, and the last, by valid low.
+task automatic bad_blocks_in(input int count);
+  make_block();
+  for (int i = 0; i < count; i++) begin
+    int length = 1 + (7 * i + count) % 31;
+    for (int beat = 0; beat < length; beat++) begin
+      @(negedge core_clk);
+      bin_in_valid = 1'b1;
+      bin_in_start = (beat == 0);
+      bin_in_data = source.beats[beat];
+    end
+    if (i % 4 == 3 || i == count - 1) begin
+      @(negedge core_clk);
+      bin_in_valid = 1'b0;
+      bin_in_start = 1'(i % 2);
+    end
+  end
+  idle(LATENCY + 40);
+endtask
+
+// One block, broken in the cycle set by breaks (valid low, or an early
+// start whose block then runs to its end), beside a STATUS read served a
+// chosen number of cycles after the block becomes bad. The block becomes
+// bad in the cycle after its breaking beat, and the read is served in the
+// cycle after the one that serve_cycle returns, so the offset is served
+// minus breaks. The reference judges the read in its one cycle.
+task automatic read_at_bad_block(input int offset, input bit early, input int bad);
+  access_t result;
+  string reason;
+  longint served = -1;
+  longint breaks = -1;
+  longint start = -1;
+
+  make_block();
+  fork
+    begin
+      for (int beat = 0; beat < 32; beat++) begin
+        @(negedge core_clk);
+        if (beat == 0) start = cycle;
+        if (cycle == breaks) begin
+          bin_in_valid = early;
+          bin_in_start = early;
+          bin_in_data = source.beats[0];
+          break;
+        end
+        if (beat == 31) fail("the block reached its last beat before the cycle chosen for its break");
+        bin_in_valid = 1'b1;
+        bin_in_start = (beat == 0);
+        bin_in_data = source.beats[beat];
+      end
+      if (early) begin
+        for (int beat = 1; beat < 32; beat++) begin
+          @(negedge core_clk);
+          bin_in_valid = 1'b1;
+          bin_in_start = 1'b0;
+          bin_in_data = source.beats[beat];
+        end
+      end
+      idle(1);
+    end
+    begin
+      @(negedge core_clk);
+      while (served < 0) begin
+        @(negedge reg_clk);
+        served = serve_cycle();
+      end
+      breaks = served - offset;
+      if (start < 0 || breaks <= start) fail($sformatf("break at cycle %0d, not after beat 0 at %0d", breaks, start));
+      fork
+        read_status(result, 1'b1);
+        begin
+          @(posedge reg_clk);
+          if (cycle + 1 != served) fail($sformatf("serve cycle %0d predicted, the edges give %0d", served, cycle + 1));
+        end
+      join
+    end
+  join
+
+  reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), served, served);
+  if (reason != "") fail($sformatf("read served %0d cycles after a block became bad: %s", offset, reason));
+  if (result.data[15:8] !== 8'(offset > 0 ? bad + 1 : bad))
+    fail($sformatf("read served %0d cycles after a block became bad: STATUS read %08h, bad block count %0d before it",
+                   offset, result.data, bad));
+  idle(LATENCY + 40);
+  expect_bad(bad + 1, 1'b1, $sformatf("the read after one served %0d cycles after a block became bad", offset));
+endtask
+
+task automatic bad_block_count();
+  int bad = 0;
+
+  // From both resets, enable is clear, and bad blocks count all the same
+  expect_bad(0, 1'b0, "after both resets");
+  bad_blocks_in(100);
+  bad += 100;
+  expect_bad(bad, 1'b1, "after 100 bad blocks with enable clear");
+
+  // with enable set, and good blocks between, up to one short of the limit
+  configure(make_config(1, 0, 0, 1));
+  bad_blocks_in(90);
+  good_blocks_in(3);
+  bad_blocks_in(64);
+  bad += 154;
+  expect_bad(bad, 1'b1, "one bad block short of saturation");
+  bad_blocks_in(1);
+  expect_bad(255, 1'b1, "at saturation");
+  bad_blocks_in(11);
+  good_blocks_in(2);
+  expect_bad(255, 1'b1, "after 266 bad blocks");
+
+  // frame_error clears on a write of 1, which leaves the count
+  csr_write(ADDR_STATUS, 32'h0000_0001);
+  expect_bad(255, 1'b0, "after a write of 00000001");
+  bad_blocks_in(1);
+  csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
+  expect_bad(255, 1'b0, "after a write of FFFFFFFF");
+
+  // a register reset alone leaves the count
+  reg_reset(4);
+  expect_bad(255, 1'b0, "after a register reset", 1'b1);
+  write_config(make_config(1, 0, 0, 1));
+
+  // A core reset clears it. Two bad blocks during the reset and one that
+  // starts in the fill after it are not counted.
+  fork
+    begin
+      core_reset(32);
+      repeat (4) @(negedge core_clk);
+      make_block();
+      send_block(12);
+    end
+    begin
+      repeat (6) @(negedge core_clk);
+      make_block();
+      send_block(0, 4);
+      send_block(7);
+    end
+    begin
+      repeat (4) @(negedge core_clk);
+      expect_bad(0, 1'b0, "raised during a core reset");
+    end
+  join
+  idle(CONFIG_SETTLE);
+  expect_bad(0, 1'b0, "after a bad block that started in the fill");
+
+  // counting again
+  bad = 0;
+  bad_blocks_in(3);
+  bad += 3;
+  expect_bad(bad, 1'b1, "after three bad blocks behind a core reset");
+
+  // reads served in the cycles around the one in which a block becomes bad
+  for (int offset = -2; offset <= 2; offset++) begin
+    for (int early = 0; early < 2; early++) begin
+      read_at_bad_block(offset, early[0], bad);
+      bad++;
+    end
+  end
+
+  // both resets together
+  fork
+    core_reset(32);
+    begin
+      repeat (5) @(negedge core_clk);
+      reg_reset(4);
+    end
+  join
+  expect_bad(0, 1'b0, "in the first cycle after both resets", 1'b1);
+  $display("bad block count: saturated at 255, cleared by core resets alone, reads served at offsets -2 to 2");
 endtask
 
 //------------------------------------------------------------------------
