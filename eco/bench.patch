Bench patch of release 1.2: STATUS[31:16] update_count

What it changes in the frozen tests, and why. STATUS now carries the update
count in bits [31:16], so the frozen checks that a STATUS read has zeros
above bit 1 fail as soon as a swap has happened. check_status keeps bits
[15:2] at zero and core_ready set, and judges frame_error and the count
together against the reference, which now counts swaps, with the same read
window it uses for frame_error. The frozen vectors predate the count and
stay as they are. A vector read of STATUS compares bits [15:0] exactly, and
the reference judges bits [31:16], so the reference now follows the vector
runs whose commands read STATUS (traffic and readback). Its judgement of
their COEF and ACCUM reads still needs +reference. The watchdog gives the
count_wrap run 2 ms and every other run 400 us as before.

New runs: update_count, which is in the sign-off runs, and count_wrap, which
make eco-wrap runs in the simulator (in CI), since it is too long for the
sign-off bench.

diff -ru a/tb/iqc_bench.svh b/tb/iqc_bench.svh
--- a/tb/iqc_bench.svh
+++ b/tb/iqc_bench.svh
@@ -42,6 +42,7 @@
 
 scoreboard board;
 bit      model_on = 1'b0;
+bit      reference_asked = 1'b0;
 
 // clocks; reg_clk starts at a phase that follows from the seed
 real reg_phase;
@@ -406,12 +407,18 @@
 
 task automatic check_status();
   access_t result;
+  read_status(result);
+endtask
+
+// STATUS[15:2] must be zero, and the reference judges frame_error together
+// with the update count in [31:16]
+task automatic read_status(output access_t result, input bit now = 1'b0);
   string reason;
-  csr_access(1'b0, ADDR_STATUS, '0, result);
+  csr_access(1'b0, ADDR_STATUS, '0, result, now);
   if (result.abandoned) return;
-  if (result.data[31:2] !== 30'h0 || result.data[1] !== 1'b1)
+  if (result.data[15:2] !== 14'h0 || result.data[1] !== 1'b1)
     fail($sformatf("STATUS read %08h; core_ready must be 1 whenever the core answers", result.data));
-  reason = board.status_read(result.data[0], read_low(result), result.acknowledged);
+  reason = board.status_read(result.data[0], int'(result.data[31:16]), read_low(result), result.acknowledged);
   if (reason != "") fail(reason);
 endtask
 
@@ -660,16 +667,43 @@
     while (cycle < vector_base + at) @(negedge core_clk);
     if (op == 1) csr_write(addr, data);
     else if (op == 2) begin
-      logic [31:0] value;
-      csr_read(addr, value);
+      access_t result;
+      csr_access(1'b0, addr, '0, result);
       vector_reads++;
-      if (value !== data) fail($sformatf("vector read of %04h at line cycle %0d gave %08h, expected %08h", addr, at, value, data));
-      if (model_on) check_vector_read(addr, value);
+      check_vector_value(addr, result, data, $sformatf("at line cycle %0d", at));
+      if (reference_asked) check_vector_read(addr, result.data);
     end
   end
   commands_done = 1'b1;
 endtask
 
+// The vectors predate the update count in STATUS[31:16]. They give bits
+// [15:0], and the reference judges the count.
+task automatic check_vector_value(input logic [15:0] addr, input access_t result, input logic [31:0] expected,
+                                  input string where);
+  string reason;
+  bit status = (addr == ADDR_STATUS);
+  if (status ? result.data[15:0] !== expected[15:0] : result.data !== expected)
+    fail($sformatf("vector read of %04h %s gave %08h, expected %08h", addr, where, result.data, expected));
+  if (!status) return;
+  reason = board.count_read(int'(result.data[31:16]), read_low(result), result.acknowledged);
+  if (reason != "") fail($sformatf("vector read of %04h %s: %s", addr, where, reason));
+endtask
+
+// A vector run that reads STATUS needs the reference for the update count
+function automatic bit vectors_read_status(input string name);
+  string file = {"tests/cases/vectors/", name, ".cmd"};
+  bit found = 1'b0;
+  if (!file_exists(file)) return 1'b0;
+  /*verilator unroll_disable*/
+  foreach (commands[i]) commands[i] = '1;
+  $readmemh(file, commands);
+  /*verilator unroll_disable*/
+  foreach (commands[i])
+    if (commands[i] !== '1 && commands[i][51:48] == 2 && commands[i][47:32] == ADDR_STATUS) found = 1'b1;
+  return found;
+endfunction
+
 // With +reference the bench's own reference follows the vectors too, and
 // judges their reads, which shows where it and the vectors part.
 task automatic check_vector_read(input logic [15:0] addr, input logic [31:0] value);
@@ -724,11 +758,10 @@
   wait_ready();
   for (int i = 0; i < count; i++) begin
     if (commands[i][83:52] == 0 && commands[i][51:48] == 2) begin
-      logic [31:0] value;
-      csr_read(commands[i][47:32], value);
+      access_t result;
+      csr_access(1'b0, commands[i][47:32], '0, result);
       vector_reads++;
-      if (value !== commands[i][31:0])
-        fail($sformatf("vector read of %04h before cycle 0 gave %08h, expected %08h", commands[i][47:32], value, commands[i][31:0]));
+      check_vector_value(commands[i][47:32], result, commands[i][31:0], "before cycle 0");
     end
   end
   settle(200);
diff -ru a/tb/iqc_reference.sv b/tb/iqc_reference.sv
--- a/tb/iqc_reference.sv
+++ b/tb/iqc_reference.sv
@@ -36,6 +36,11 @@
   // 0, and a readback that shares that read gets the word before the add.
   localparam int ACC_LANE_READ = 23;
 
+  // The banks swap at the end of cycle 49 of block n + 1, after its last
+  // coefficient read, and STATUS[31:16] counts the swap at that same edge.
+  localparam int SWAP_CYCLE = 49;
+  localparam int COUNT_LOG = 16;
+
   // arithmetic
 
   function automatic int saturate(input longint value, input int bits);
@@ -285,6 +290,14 @@
     logic [351:0] data;
   } beat_t;
 
+  // Update count from from_cycle on. The entry before it can still be read
+  // for overlap cycles more.
+  typedef struct packed {
+    int     value;
+    longint from_cycle;
+    int     overlap;
+  } count_t;
+
   // One hypothesis of the core's state, advanced a block at a time
   class block_model;
     int       version;
@@ -298,12 +311,14 @@
     step_set  pending;
     bit [15:0] seed;
     longint   error_log [$];
+    count_t   count_log [$];
     beat_t    expected [$];
     string    note;
 
     function new();
       coef_set zero_coef = new(0, 0);
       acc_set zero_acc = new(0, 0);
+      count_t zero_count = '{value: 0, from_cycle: 0, overlap: 0};
       zero_coef.seal();
       zero_acc.seal();
       version = 0;
@@ -316,6 +331,7 @@
       freeze_latched = 0;
       pending = null;
       seed = 16'hACE1;
+      count_log.push_back(zero_count);
       note = "";
     endfunction
 
@@ -332,6 +348,7 @@
       twin.pending = pending;
       twin.seed = seed;
       twin.error_log = error_log;
+      twin.count_log = count_log;
       twin.expected = expected;
       twin.note = note;
       return twin;
@@ -355,6 +372,12 @@
       while (acc_log.size() > 12) void'(acc_log.pop_front());
     endfunction
 
+    function void log_count(int value, longint from_cycle, int overlap);
+      count_t entry = '{value: value % 65536, from_cycle: from_cycle, overlap: overlap};
+      count_log.push_back(entry);
+      while (count_log.size() > COUNT_LOG) void'(count_log.pop_front());
+    endfunction
+
     function longint signature();
       longint hash = 7;
       hash = mix(hash, longint'(version));
@@ -372,6 +395,8 @@
       /*verilator unroll_disable*/
       foreach (error_log[i]) hash = mix(hash, error_log[i]);
       /*verilator unroll_disable*/
+      foreach (count_log[i]) hash = mix(mix(hash, longint'(count_log[i].value)), count_log[i].from_cycle);
+      /*verilator unroll_disable*/
       foreach (expected[i]) begin
         hash = mix(hash, expected[i].cycle);
         hash = mix(hash, longint'({expected[i].optional, expected[i].start}));
@@ -387,6 +412,7 @@
       coef_set zero_coef = new(t, RESET_SLIP);
       acc_set zero_acc = new(t, RESET_SLIP);
       beat_t kept [$];
+      count_t counts [$];
       zero_coef.seal();
       zero_acc.seal();
       /*verilator unroll_disable*/
@@ -400,6 +426,12 @@
       expected = kept;
       log_coef(zero_coef);
       log_acc(zero_acc);
+
+      // A swap due after the reset has acted is dropped with its update
+      /*verilator unroll_disable*/
+      foreach (count_log[i]) if (count_log[i].from_cycle <= t + RESET_SLIP) counts.push_back(count_log[i]);
+      count_log = counts;
+      log_count(0, t, RESET_SLIP + 1);
       version = defaults_version;
       accepting = 1'b0;
       window_count = 0;
@@ -528,6 +560,7 @@
           end
           next.seal();
           log_coef(next);
+          log_count(count_log[count_log.size() - 1].value + 1, t + SWAP_CYCLE, 0);
           pending = null;
         end
 
@@ -629,6 +662,29 @@
       return 1'b0;
     endfunction
 
+    // Last cycle in which a STATUS read can still be served with count i
+    function longint count_ends(int i);
+      if (i + 1 >= count_log.size()) return NEVER;
+      return count_log[i + 1].from_cycle + count_log[i + 1].overlap - 1;
+    endfunction
+
+    // Whether a STATUS read served somewhere in [low, high] can return the
+    // update count
+    function bit count_possible(int value, longint low, longint high);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < count_log.size(); i++)
+        if (count_log[i].from_cycle <= high && count_ends(i) >= low && count_log[i].value == value) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function string count_candidates(longint low, longint high);
+      string text = "";
+      /*verilator unroll_disable*/
+      for (int i = 0; i < count_log.size(); i++)
+        if (count_log[i].from_cycle <= high && count_ends(i) >= low) text = {text, $sformatf(" %0d", count_log[i].value)};
+      return text;
+    endfunction
+
     function string coef_candidates(int slot, int unit, longint low, longint high);
       string text = "";
       /*verilator unroll_disable*/
@@ -908,9 +964,10 @@
       return "";
     endfunction
 
-    // frame_error at a read served in [low, high]: the last event before the
-    // read decides, and each event is only known within its own window.
-    function bit status_possible(block_model model, bit value, longint low, longint high);
+    // frame_error and the update count at a read served in [low, high]: the
+    // last event before the read decides, and each event is only known
+    // within its own window.
+    function bit status_possible(block_model model, bit value, int count, longint low, longint high);
       status_event_t events [$] = status_events;
       /*verilator unroll_disable*/
       foreach (model.error_log[i]) begin
@@ -923,6 +980,7 @@
       /*verilator unroll_disable*/
       for (longint at = low; at <= high; at++) begin
         bit none_before = 1'b1;
+        if (!model.count_possible(count, at, at)) continue;
         /*verilator unroll_disable*/
         foreach (events[i]) if (events[i].low <= at) none_before = 1'b0;
         if (none_before && value == 1'b0) return 1'b1;
@@ -940,12 +998,25 @@
       return 1'b0;
     endfunction
 
-    function string status_read(bit frame_error, longint low, longint high);
+    function string status_read(bit frame_error, int count, longint low, longint high);
+      block_model kept [$];
+      string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
+      /*verilator unroll_disable*/
+      foreach (live[h]) if (status_possible(live[h], frame_error, count, low, high)) kept.push_back(live[h]);
+      live = kept;
+      if (live.size() == 0)
+        return $sformatf("STATUS read frame_error %0d and update count %0d, which no ordering of errors, clears and swaps allows (counts in the read's cycles:%s)",
+                         frame_error, count, counts);
+      return "";
+    endfunction
+
+    function string count_read(int count, longint low, longint high);
       block_model kept [$];
+      string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
       /*verilator unroll_disable*/
-      foreach (live[h]) if (status_possible(live[h], frame_error, low, high)) kept.push_back(live[h]);
+      foreach (live[h]) if (live[h].count_possible(count, low, high)) kept.push_back(live[h]);
       live = kept;
-      if (live.size() == 0) return $sformatf("STATUS frame_error read %0d, which no ordering of errors and clears allows", frame_error);
+      if (live.size() == 0) return $sformatf("STATUS update count read %0d, expected one of%s", count, counts);
       return "";
     endfunction
   endclass
diff -ru a/tb/iqc_tests.svh b/tb/iqc_tests.svh
--- a/tb/iqc_tests.svh
+++ b/tb/iqc_tests.svh
@@ -747,6 +747,245 @@
 endtask
 
 //------------------------------------------------------------------------
+// update_count: STATUS[31:16] over windows, drops, resets and swaps
+//------------------------------------------------------------------------
+
+// A STATUS read that the reference judges, and that must also be exactly
+// the word given
+task automatic expect_status(input int count, input bit frame_error, input string what, input bit now = 1'b0);
+  access_t result;
+  logic [31:0] expected = {16'(count), 14'h0, 1'b1, frame_error};
+  read_status(result, now);
+  if (result.abandoned) fail($sformatf("%s: the STATUS read was abandoned", what));
+  if (result.data !== expected) fail($sformatf("%s: STATUS read %08h, expected %08h", what, result.data, expected));
+endtask
+
+task automatic read_count(output int count, input bit now = 1'b0);
+  access_t result;
+  read_status(result, now);
+  count = int'(result.data[31:16]);
+endtask
+
+realtime core_rise_time = 0.0;
+
+always @(posedge core_clk) core_rise_time = $realtime;
+
+// Called on a falling reg_clk edge, for a request raised there. The
+// register side raises its level on the next rising reg_clk edge, and the
+// core's two-flop synchronizer passes it on the second core_clk edge after
+// that, which starts the serve cycle. Returns the bench cycle of that edge,
+// or -1 when a core_clk edge meets the reg_clk edge and the order is open.
+function automatic longint serve_cycle();
+  realtime raised = $realtime + reg_period / 2.0;
+  realtime next = core_rise_time + core_period;
+  longint edges = cycle;
+  while (next < raised - 0.001) begin
+    edges++;
+    next += core_period;
+  end
+  if (next < raised + 0.001) return -1;
+  return edges + 1;
+endfunction
+
+// Reads under back-to-back one-block windows, each served at a chosen
+// offset from the swap of the block in progress, and judged against the
+// reference in that one cycle
+task automatic reads_across_swaps();
+  access_t result;
+  string reason;
+
+  for (int offset = 0; offset < 32; offset++) begin
+    longint served = -1;
+    repeat (6) @(negedge reg_clk);
+    while (served < 0) begin
+      @(negedge reg_clk);
+      served = serve_cycle();
+      if (served >= 0 && (served - last_block_start - SWAP_CYCLE + 64) % 32 != offset) served = -1;
+    end
+    fork
+      read_status(result, 1'b1);
+      begin
+        @(posedge reg_clk);
+        if (cycle + 1 != served) fail($sformatf("serve cycle %0d predicted, the edges give %0d", served, cycle + 1));
+      end
+    join
+    reason = board.status_read(result.data[0], int'(result.data[31:16]), served, served);
+    if (reason != "") fail($sformatf("read served at offset %0d from a swap: %s", offset, reason));
+  end
+  $display("update count: reads served at all 32 offsets from a swap, its own cycle included");
+endtask
+
+task automatic test_update_count();
+  access_t result;
+  int earlier;
+  int later;
+
+  // from start-up, where both resets came from a scrambled state
+  wait_ready();
+  expect_status(0, 1'b0, "after start-up");
+
+  // one-block windows, where every block closes a window and block n + 1
+  // swaps its update, also after an idle gap
+  configure(make_config(1, 0, 0, 1));
+  good_blocks_in(6);
+  idle(LATENCY + 40);
+  expect_status(5, 1'b0, "after six one-block windows");
+  idle(300);
+  good_blocks_in(1);
+  idle(LATENCY + 40);
+  expect_status(6, 1'b0, "after block n + 1 came behind an idle gap");
+
+  // four-block windows, counted from 0 after a core reset
+  core_reset(32);
+  expect_status(0, 1'b0, "in the first cycle after a core reset");
+  configure(make_config(1, 0, 2, 2));
+  good_blocks_in(13);
+  idle(LATENCY + 40);
+  expect_status(3, 1'b0, "after three four-block windows and block n + 1");
+
+  // windows that close with freeze set and swap nothing
+  configure(make_config(1, 1, 2, 2));
+  good_blocks_in(11);
+  idle(LATENCY + 40);
+  expect_status(3, 1'b0, "after three windows closed with freeze set");
+  configure(make_config(1, 0, 2, 2));
+  good_blocks_in(5);
+  idle(LATENCY + 40);
+  expect_status(4, 1'b0, "after the first window with freeze clear again");
+
+  // enable cleared before the swap, so block n + 1 drops the update. The
+  // first block, with enable clear, ends the four-block window in progress.
+  configure(make_config(0, 0, 1, 2));
+  good_blocks_in(1);
+  configure(make_config(1, 0, 1, 2));
+  good_blocks_in(2);
+  configure(make_config(0, 0, 1, 2));
+  good_blocks_in(1);
+  idle(LATENCY + 40);
+  expect_status(4, 1'b0, "after block n + 1 came with enable clear");
+
+  // enable cleared after the swap, which is counted, then blocks with
+  // enable clear that close no window
+  configure(make_config(1, 0, 1, 2));
+  good_blocks_in(3);
+  configure(make_config(0, 0, 1, 2));
+  good_blocks_in(4);
+  idle(LATENCY + 40);
+  expect_status(5, 1'b0, "after enable was cleared behind a swap");
+
+  // updates dropped by a bad block n + 1 and by a bad last block of a window
+  configure(make_config(1, 0, 1, 2));
+  good_blocks_in(2);
+  make_block();
+  send_block(9);
+  idle(3);
+  good_blocks_in(1);
+  make_block();
+  send_block(0, 20);
+  good_blocks_in(4);
+  idle(LATENCY + 40);
+  expect_status(6, 1'b1, "after updates dropped by bad blocks");
+
+  // a write reaches bit 0 alone
+  csr_write(ADDR_STATUS, 32'hFFFF_0000);
+  expect_status(6, 1'b1, "after a write of FFFF0000");
+  csr_write(ADDR_STATUS, 32'h5A5A_FFFE);
+  expect_status(6, 1'b1, "after a write of 5A5AFFFE");
+  csr_write(ADDR_STATUS, 32'hA5A5_0001);
+  expect_status(6, 1'b0, "after a write of A5A50001");
+
+  // reads that meet a swap
+  configure(make_config(1, 0, 0, 1));
+  start_traffic(0);
+  settle(8 * 32);
+  reads_across_swaps();
+
+  // core reset in mid-traffic, with a read raised during it and one in
+  // the first cycle after it
+  read_count(earlier);
+  if (earlier < 40) fail($sformatf("update count %0d under one-block windows, at least 40 expected", earlier));
+  fork
+    core_reset(32);
+    begin
+      repeat (4) @(negedge core_clk);
+      expect_status(0, 1'b0, "raised during a core reset");
+    end
+  join
+  settle(READY_MAX + CONFIG_SETTLE + 8 * 32);
+  read_count(earlier);
+  if (earlier == 0) fail("no update counted under traffic after a core reset");
+  core_reset(32);
+  expect_status(0, 1'b0, "in the first cycle after a core reset in mid-traffic");
+  settle(READY_MAX + CONFIG_SETTLE + 8 * 32);
+
+  // register reset in mid-traffic, which abandons a read and leaves the
+  // count running until the defaults' enable clear stops it
+  read_count(earlier);
+  fork
+    read_status(result);
+    begin
+      @(negedge reg_clk);
+      @(negedge reg_clk);
+      reg_reset(4);
+      read_count(later, 1'b1);
+    end
+  join
+  if (!result.abandoned) fail("the STATUS read was not abandoned by the register reset");
+  if (later == 0 || later < earlier)
+    fail($sformatf("update count %0d after a register reset, %0d before it", later, earlier));
+  settle(CONFIG_SETTLE + 4 * 32);
+  read_count(earlier);
+  settle(8 * 32);
+  read_count(later);
+  if (later != earlier) fail($sformatf("update count went from %0d to %0d with enable clear", earlier, later));
+
+  // both resets together
+  write_config(make_config(1, 0, 0, 1));
+  settle(CONFIG_SETTLE + 8 * 32);
+  fork
+    core_reset(32);
+    begin
+      repeat (5) @(negedge core_clk);
+      reg_reset(4);
+    end
+  join
+  expect_status(0, 1'b0, "in the first cycle after both resets", 1'b1);
+  stop_traffic();
+  idle(LATENCY + 40);
+  check_status();
+  $display("update count: up to %0d hypotheses were open at once", board.peak);
+endtask
+
+//------------------------------------------------------------------------
+// count_wrap: 65,536 swaps bring the update count back to 0
+//------------------------------------------------------------------------
+
+// The reference cannot follow this many blocks, so the run checks exact
+// counts itself. After k one-block windows back to back, k - 1 updates have
+// swapped.
+task automatic test_count_wrap();
+  int sent = 0;
+
+  wait_ready();
+  expect_read(ADDR_STATUS, 32'h0000_0002, "STATUS after start-up");
+  configure(make_config(1, 0, 0, 1));
+  make_block();
+  for (int part = 0; part < 8; part++) begin
+    repeat (8192) send_block();
+    sent += 8192;
+    idle(LATENCY + 40);
+    expect_read(ADDR_STATUS, {16'(sent - 1), 16'h0002}, $sformatf("STATUS after %0d one-block windows", sent));
+  end
+  repeat (2) begin
+    send_block();
+    sent++;
+    idle(LATENCY + 40);
+    expect_read(ADDR_STATUS, {16'(sent - 1), 16'h0002}, $sformatf("STATUS after %0d one-block windows", sent));
+  end
+  $display("count wrap: %0d one-block windows", sent);
+endtask
+
+//------------------------------------------------------------------------
 // run selection
 //------------------------------------------------------------------------
 
@@ -761,7 +1000,9 @@
   void'($value$plusargs("seed=%d", seed));
   void'($urandom(seed));
   board = new();
-  model_on = !vector_test(test_name) || $test$plusargs("reference");
+  reference_asked = $test$plusargs("reference");
+  if (vector_test(test_name)) model_on = reference_asked || vectors_read_status(test_name);
+  else model_on = reference_asked || test_name != "count_wrap";
   $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
   start_up();
   case (test_name)
@@ -775,6 +1016,8 @@
     "late_reads": test_late_reads();
     "accum_reads": test_accum_reads();
     "converge": test_converge();
+    "update_count": test_update_count();
+    "count_wrap": test_count_wrap();
     default: fail($sformatf("unknown test %s", test_name));
   endcase
   settle(20);
@@ -785,8 +1028,11 @@
   $finish;
 end
 
-// watchdog
+// watchdog, with 2 ms for the wrap run's 1.5 ms
 initial begin
-  #400000;
-  fail("watchdog: the run did not finish in 400 us");
+  string name;
+  int limit_us;
+  limit_us = ($value$plusargs("test=%s", name) && name == "count_wrap") ? 2000 : 400;
+  #(longint'(limit_us) * 1000);
+  fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
 end
