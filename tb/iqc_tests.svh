// Directed tests of the neston_iqc testbench, checked against the reference scoreboard

function automatic config_t make_config(input bit enable, input bit freeze, input int window, input int step);
  config_t cfg;
  cfg.enable = enable;
  cfg.freeze = freeze;
  cfg.window = 4'(window);
  cfg.step = 4'(step);
  return cfg;
endfunction

// Sets the configuration and waits until the core must have it
task automatic configure(input config_t cfg);
  write_config(cfg);
  settle(CONFIG_SETTLE + 20);
endtask

task automatic good_blocks_in(input int count);
  repeat (count) begin
    make_block();
    send_block();
  end
endtask

task automatic read_all_coef();
  logic [31:0] value;
  for (int slot = 0; slot < 32; slot++)
    for (int unit = 0; unit < 8; unit++) check_coef(slot, unit, value);
endtask

//------------------------------------------------------------------------
// framing: gaps, framing errors, and the block after a window closes
//------------------------------------------------------------------------

task automatic test_framing();
  int gaps [$] = '{47, 48, 49, 63, 64, 65, 100, 333};
  int cuts [$] = '{1, 17, 19, 30, 31};

  wait_ready();
  configure(make_config(1, 0, 1, 2));
  good_blocks_in(4);

  // every idle gap from 1 to 40 cycles, then some longer ones
  for (int gap = 1; gap <= 40; gap++) begin
    idle(gap);
    good_blocks_in(1);
  end
  foreach (gaps[i]) begin
    idle(gaps[i]);
    good_blocks_in(1);
  end

  // valid low at each beat, with or without valid beats after it
  for (int beat = 1; beat < 32; beat++) begin
    make_block();
    send_block(beat, 0, beat % 2);
    idle(int'($urandom_range(2)));
    good_blocks_in(1);
  end

  // start again at each beat; the early start is beat 0 of the next block
  for (int beat = 1; beat < 32; beat++) begin
    make_block();
    send_block(0, beat);
    good_blocks_in(1 + int'($urandom_range(1)));
  end
  idle(20);

  // errors late in a block, right behind two good blocks, when the output
  // reorder holds words of three blocks at once
  for (int beat = 18; beat < 32; beat++) begin
    good_blocks_in(2);
    make_block();
    if (beat % 2 == 0) send_block(beat);
    else send_block(0, beat);
    good_blocks_in(1);
  end
  idle(20);

  // the block after a window closes: framing error, idle gap, enable clear
  foreach (cuts[i]) begin
    configure(make_config(1, 0, MIN_WINDOW + i % 3, 1 + i % 2));
    good_blocks_in(1 << (MIN_WINDOW + i % 3));
    idle(1 + 7 * i);
    make_block();
    send_block(cuts[i]);
    idle(3);
    good_blocks_in(3);
  end
  foreach (gaps[i]) begin
    good_blocks_in(2);
    idle(gaps[i]);
    good_blocks_in(2);
  end
  for (int window = MIN_WINDOW; window < MIN_WINDOW + 2; window++) begin
    configure(make_config(1, 0, window, 1));
    good_blocks_in(2 << window);
    csr_write(ADDR_CTRL, 32'h0);
    settle(CONFIG_SETTLE + 20);
    good_blocks_in(1);
    configure(make_config(1, 0, window, 1));
    good_blocks_in(4 << window);
  end
  idle(LATENCY + 40);

  // frame_error is set, stays through a write of 0, and clears on 1
  check_status();
  csr_write(ADDR_STATUS, 32'h0);
  check_status();
  csr_write(ADDR_STATUS, 32'h3);
  check_status();
  make_block();
  send_block(5);
  idle(LATENCY);
  check_status();
  csr_write(ADDR_STATUS, 32'h1);
  check_status();
  read_all_coef();
endtask

//------------------------------------------------------------------------
// csr: registers, clamping, readback under traffic
//------------------------------------------------------------------------

task automatic test_csr();
  logic [15:0] unmapped [$] = '{16'h0005, 16'h0006, 16'h0007, 16'h0009, 16'h000F, 16'h00FF,
                                16'h0200, 16'h03FF, 16'h0800, 16'h1000, 16'h8000, 16'hFFFF};
  int steps [$] = '{0, 1, 7, 15};
  logic [31:0] value;

  // reset values, with the first read as soon as the core is up
  wait_ready();
  expect_read(ADDR_ID, ID_VALUE, "ID");
  expect_read(ADDR_PARAM, PARAM_VALUE, "PARAM");
  expect_read(ADDR_CTRL, 32'h0, "CTRL after reset");
  expect_read(ADDR_WINDOW, 32'h4, "WINDOW after reset");
  expect_read(ADDR_STEP, 32'h4, "STEP after reset");
  check_status();

  // unmapped and read-only addresses
  foreach (unmapped[i]) begin
    expect_read(unmapped[i], 32'h0, "unmapped address");
    csr_write(unmapped[i], 32'hFFFF_FFFF);
    expect_read(unmapped[i], 32'h0, "unmapped address after a write");
  end
  csr_write(ADDR_ID, 32'h0);
  csr_write(ADDR_PARAM, 32'hFFFF_FFFF);
  expect_read(ADDR_ID, ID_VALUE, "ID after a write");
  expect_read(ADDR_PARAM, PARAM_VALUE, "PARAM after a write");
  csr_write(ADDR_STATUS, 32'h0000_0002);
  check_status();

  // field widths and clamping of WINDOW and STEP
  csr_write(ADDR_CTRL, 32'hFFFF_FFFC);
  expect_read(ADDR_CTRL, 32'h0, "CTRL with only unlisted bits written");
  csr_write(ADDR_CTRL, 32'h0000_0007);
  expect_read(ADDR_CTRL, 32'h3, "CTRL written with 7");
  csr_write(ADDR_CTRL, 32'h0);
  csr_write(ADDR_WINDOW, 32'hFFFF_FF35);
  expect_read(ADDR_WINDOW, 32'h5, "WINDOW written with FFFFFF35");
  csr_write(ADDR_STEP, 32'h8000_00F2);
  expect_read(ADDR_STEP, 32'h2, "STEP written with 800000F2");
  for (int window = 0; window < 16; window++) begin
    foreach (steps[k]) begin
      csr_write(ADDR_STEP, 32'(steps[k]));
      csr_write(ADDR_WINDOW, 32'(window));
      expect_read(ADDR_WINDOW, 32'(registers.window), "WINDOW");
      expect_read(ADDR_STEP, 32'(registers.step), "STEP after WINDOW");
      csr_write(ADDR_STEP, 32'h0);
      expect_read(ADDR_STEP, 32'(registers.step), "STEP written with 0");
    end
  end
  csr_write(ADDR_WINDOW, 32'(MIN_WINDOW + 1));
  csr_write(ADDR_STEP, 32'h0);
  csr_write(ADDR_WINDOW, 32'h0);
  expect_read(ADDR_STEP, 32'h1, "STEP after WINDOW 0 with STEP 0");

  // readback straight after the reset: all zero
  read_all_coef();
  for (int i = 0; i < 64; i++) check_accum(int'($urandom_range(31)), int'($urandom_range(7)), int'($urandom_range(3)));

  // requests back to back, each raised in the cycle after the last acknowledge
  keep_request = 7;
  expect_read(ADDR_ID, ID_VALUE, "ID back to back");
  expect_read(ADDR_PARAM, PARAM_VALUE, "PARAM back to back");
  check_status();
  check_coef(3, 4, value);
  csr_write(ADDR_CTRL, 32'h0);
  check_accum(9, 2, 1);
  expect_read(16'h0010, 32'h0, "unmapped back to back");
  expect_read(ADDR_WINDOW, 32'(MIN_WINDOW), "WINDOW back to back");
  keep_request = 0;

  // frame_error from a bad block
  make_block();
  send_block(12);
  idle(60);
  check_status();
  csr_write(ADDR_STATUS, 32'h0);
  check_status();
  csr_write(ADDR_STATUS, 32'h1);
  check_status();

  // readback under continuous traffic, freeze clear then set
  configure(make_config(1, 0, 0, 1));
  start_traffic(0);
  repeat (12 * 32) @(negedge core_clk);
  for (int slot = 0; slot < 32; slot++) begin
    check_coef(slot, int'($urandom_range(7)), value);
    check_accum(slot, int'($urandom_range(7)), int'($urandom_range(3)));
  end
  csr_write(16'h0100, 32'h0101_0101);
  csr_write(16'h0400, 32'h0000_0100);
  csr_write(ADDR_CTRL, 32'h3);
  repeat (CONFIG_SETTLE + 100) @(negedge core_clk);
  for (int slot = 0; slot < 32; slot++)
    for (int unit = 0; unit < 8; unit++) check_coef(slot, unit, value);
  csr_write(ADDR_CTRL, 32'h1);
  repeat (CONFIG_SETTLE) @(negedge core_clk);
  for (int slot = 0; slot < 32; slot++) check_coef(slot, 7 - slot % 8, value);
  stop_traffic();

  // every accumulator word, under traffic with short gaps, so that reads
  // meet the lanes' own reads and writes of the word
  start_traffic(8);
  for (int slot = 0; slot < 32; slot++)
    for (int unit = 0; unit < 8; unit++) check_accum(slot, unit, int'($urandom_range(3)));
  stop_traffic();
  idle(LATENCY + 40);

  // without traffic the core reads the memories on their free port
  for (int slot = 0; slot < 32; slot++) begin
    check_coef(slot, int'($urandom_range(7)), value);
    check_accum(slot, int'($urandom_range(7)), int'($urandom_range(3)));
  end

  step_clamp();
  $display("slowest core access: %0d reg_clk cycles", slowest_core_access);
endtask

// The smallest window and the step at it, against fixed values rather than
// the bench's own register model. At the smallest window a step of 0 is
// stored as 1, whether STEP or WINDOW is written last.
task automatic step_clamp();
  csr_write(ADDR_WINDOW, 32'(MIN_WINDOW + 1));
  csr_write(ADDR_STEP, 32'h0);
  expect_read(ADDR_STEP, 32'h0, "STEP written with 0 above the smallest window");
  csr_write(ADDR_WINDOW, 32'(MIN_WINDOW + 2));
  expect_read(ADDR_STEP, 32'h0, "STEP 0 after a larger window");
  for (int window = 0; window <= MIN_WINDOW; window++) begin
    csr_write(ADDR_WINDOW, 32'(MIN_WINDOW + 1));
    csr_write(ADDR_STEP, 32'h0);
    csr_write(ADDR_WINDOW, 32'(window));
    expect_read(ADDR_WINDOW, 32'(MIN_WINDOW), $sformatf("WINDOW written with %0d", window));
    expect_read(ADDR_STEP, 32'h1, $sformatf("STEP 0 after WINDOW was written with %0d", window));
    csr_write(ADDR_STEP, 32'h0);
    expect_read(ADDR_STEP, 32'h1, "STEP written with 0 at the smallest window");
    csr_write(ADDR_STEP, 32'h2);
    csr_write(ADDR_WINDOW, 32'(window));
    expect_read(ADDR_STEP, 32'h2, $sformatf("STEP 2 after WINDOW was written with %0d", window));
  end
  csr_write(ADDR_STEP, 32'h0);
  expect_read(ADDR_STEP, 32'h1, "STEP written with 0 after the loop");
endtask

//------------------------------------------------------------------------
// config: each change at every phase of a block and of an update
//------------------------------------------------------------------------

task automatic test_config();
  config_t cfg = make_config(1, 0, MIN_WINDOW, 1);
  int windows [3] = '{MIN_WINDOW, MIN_WINDOW + 1, MIN_WINDOW + 2};
  int step_values [3] = '{1, 2, 3};
  int phases = 32 * ((1 << MIN_WINDOW) + 1);
  logic [31:0] value;

  wait_ready();
  configure(cfg);
  start_traffic(0);
  repeat (10 * 32) @(negedge core_clk);

  // With the shortest windows an update spans the window and block n + 1,
  // which 64 phases cover at 8 lanes and 96 at 4. The write is raised on the
  // first reg_clk edge after the phase. One write changes enable and freeze
  // together, which shows a block that takes the two at different times.
  for (int phase = 0; phase < phases; phase++) begin
    for (int field = 0; field < 5; field++) begin
      longint target;
      longint seen = last_block_start;
      while (last_block_start == seen) @(negedge core_clk);
      target = last_block_start + phase;
      while (cycle < target) @(negedge core_clk);
      case (field)
        0: cfg.enable = !cfg.enable;
        1: cfg.freeze = !cfg.freeze;
        2: cfg.window = 4'(windows[(phase + int'(cfg.window) - MIN_WINDOW + 1) % 3]);
        3: cfg.step = 4'(step_values[(phase + int'(cfg.step)) % 3]);
        default: begin
          cfg.enable = !cfg.enable;
          cfg.freeze = !cfg.freeze;
        end
      endcase
      if (field == 0 || field == 1 || field == 4) csr_write(ADDR_CTRL, {30'b0, cfg.freeze, cfg.enable});
      else if (field == 2) csr_write(ADDR_WINDOW, 32'(cfg.window));
      else csr_write(ADDR_STEP, 32'(cfg.step));
      cfg = registers;
      if (!cfg.enable && $urandom_range(1) == 0) begin
        cfg.enable = 1'b1;
        csr_write(ADDR_CTRL, {30'b0, cfg.freeze, cfg.enable});
      end

      // the next change waits until this one must have arrived, which
      // keeps the number of open hypotheses small
      repeat (CONFIG_SETTLE) @(negedge core_clk);
    end
  end
  stop_traffic();
  idle(LATENCY + 40);
  read_all_coef();
  $display("config: up to %0d hypotheses were open at once", board.peak);
endtask

//------------------------------------------------------------------------
// resets alone, together, and during configuration transfers
//------------------------------------------------------------------------

task automatic access_after_core_reset();
  access_t result;
  csr_access(1'b1, ADDR_CTRL, {30'b0, registers.freeze, registers.enable}, result);
endtask

task automatic test_resets();
  config_t cfg = make_config(1, 0, MIN_WINDOW, 1);
  logic [31:0] value;

  wait_ready();
  configure(cfg);
  start_traffic(6);
  repeat (8 * 32 + int'($urandom_range(31))) @(negedge core_clk);

  // core reset alone: a configuration read during it, then a STATUS read
  // raised during it and answered once the core is ready
  fork
    core_reset(32);
    begin
      repeat (4) @(negedge core_clk);
      expect_read(ADDR_CTRL, 32'h1, "CTRL during a core reset");
      check_status();
      if (cycle < core_release_cycle + READY_MIN) fail("STATUS answered before the core can be ready");
    end
  join
  repeat (READY_MAX + CONFIG_SETTLE + 6 * 32) @(negedge core_clk);

  // again, with a register access in the first reg_clk cycle after it
  core_reset(32);
  access_after_core_reset();
  check_status();
  repeat (READY_MAX + CONFIG_SETTLE + 6 * 32) @(negedge core_clk);

  // register reset alone: the core falls back to the defaults
  reg_reset(4);
  expect_read_now(ADDR_CTRL, 32'h0, "CTRL in the first cycle after a register reset");
  expect_read(ADDR_WINDOW, 32'h4, "WINDOW after a register reset");
  expect_read(ADDR_STEP, 32'h4, "STEP after a register reset");
  repeat (CONFIG_SETTLE + 4 * 32) @(negedge core_clk);
  write_config(cfg);
  repeat (CONFIG_SETTLE + 6 * 32) @(negedge core_clk);

  // both together
  fork
    core_reset(32);
    begin
      repeat (5) @(negedge core_clk);
      reg_reset(4);
    end
  join
  expect_read_now(ADDR_CTRL, 32'h0, "CTRL in the first cycle after both resets");
  write_config(cfg);
  repeat (READY_MAX + CONFIG_SETTLE + 6 * 32) @(negedge core_clk);

  // core reset in each core_clk cycle of a configuration transfer, and for
  // negative offsets a write during the reset. Each write changes n, so a
  // block that the core takes with the copy from before the reset, rather
  // than the defaults or the new values, shows.
  // The resets with a write during them start in each of seven reg_clk
  // phases after the wait. A register side that sends transfers it was not
  // asked for still has one in flight at some of these resets, and the core
  // must not take its old values once it is ready.
  for (int offset = -40; offset < 48; offset++) begin
    cfg.window = 4'(MIN_WINDOW + (offset + 40) % 2);
    while (csr_busy) @(negedge core_clk);
    fork
      begin
        if (offset < 0) begin
          wait (core_rst_n === 1'b0);
          repeat (-offset / 2) @(negedge core_clk);
        end
        csr_write(ADDR_WINDOW, 32'(cfg.window));
      end
      begin
        @(negedge reg_clk);
        if (offset < 0) repeat ((offset + 40) % 7) @(negedge reg_clk);
        if (offset > 0) repeat (offset) @(negedge core_clk);
        core_reset(offset < 0 ? 32 - offset / 2 : 32);
      end
    join
    repeat (READY_MAX + CONFIG_SETTLE + 3 * 32) @(negedge core_clk);
  end

  // register reset in each reg_clk cycle of a configuration transfer
  for (int offset = 0; offset < 12; offset++) begin
    cfg.enable = 1'b1;
    cfg.window = 4'(MIN_WINDOW + offset % 2);
    write_config(cfg);
    repeat (CONFIG_SETTLE) @(negedge core_clk);
    fork
      csr_write(ADDR_WINDOW, 32'(MIN_WINDOW + 1 - offset % 2));
      begin
        @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        reg_reset(4);
        expect_read_now(ADDR_WINDOW, 32'h4, "WINDOW in the first cycle after a register reset");
      end
    join
    repeat (CONFIG_SETTLE + 2 * 32) @(negedge core_clk);
  end
  write_config(cfg);
  repeat (CONFIG_SETTLE + 4 * 32) @(negedge core_clk);
  stop_traffic();
  idle(LATENCY + 40);
  read_all_coef();
  $display("resets: up to %0d hypotheses were open at once", board.peak);
endtask

// A read raised on the current falling edge, for the first cycle after a
// register reset
task automatic expect_read_now(input logic [15:0] addr, input logic [31:0] expected, input string what);
  access_t result;
  csr_access(1'b0, addr, '0, result, 1'b1);
  if (result.data !== expected) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, result.data, expected));
endtask

//------------------------------------------------------------------------
// resets during readback transfers
//------------------------------------------------------------------------

task automatic test_reset_reads();
  config_t cfg = make_config(1, 0, MIN_WINDOW, 1);

  wait_ready();
  configure(cfg);

  // core reset in each core_clk cycle of a readback transfer
  for (int offset = 0; offset < 80; offset++) begin
    int slot = int'($urandom_range(31));
    int unit = int'($urandom_range(7));
    if (offset % 2 == 0) begin
      good_blocks_in(1);
    end else begin
      make_block();
      send_block(3 + offset % 28);
    end
    idle(LATENCY + 20);
    fork
      if (offset % 2 == 0) check_accum(slot, unit, offset % 4 / 2);
      else check_status();
      begin
        @(negedge reg_clk);
        repeat (offset) @(negedge core_clk);
        core_reset(32);
      end
    join
    repeat (READY_MAX + CONFIG_SETTLE) @(negedge core_clk);
  end

  // register reset in each reg_clk cycle of a readback transfer; the first
  // request after it reads another word, which must not get the old answer.
  // Traffic keeps the core waiting for the data path's read of the word.
  good_blocks_in(2);
  start_traffic(0);
  for (int offset = 0; offset < 16; offset++) begin
    fork
      check_accum(offset, offset % 8, 2);
      begin
        @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        reg_reset(4);
        check_accum_now(31 - offset, 7 - offset % 8, 3);
      end
    join
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a register reset");
    csr_write(ADDR_CTRL, 32'h1);
    repeat (CONFIG_SETTLE) @(negedge core_clk);
  end
  stop_traffic();
  idle(LATENCY + 20);
  $display("reset reads: up to %0d hypotheses were open at once", board.peak);
endtask

task automatic check_accum_now(input int slot, input int unit, input int field);
  access_t result;
  string reason;
  csr_access(1'b0, 16'h0400 + 16'(32 * slot + 4 * unit + field), '0, result, 1'b1);
  reason = board.acc_read(slot, unit, field, result.data, read_low(result), result.acknowledged);
  if (reason != "") fail(reason);
endtask

//------------------------------------------------------------------------
// late_reads: accumulator reads that meet a lane's last write of a block
//------------------------------------------------------------------------

// A read that reaches the core after a lane has read its word, but before
// the lane writes it back, must return the written word, whether the next
// block's read or the free port serves it. We cannot see when a read reaches
// the core, so each case runs twice from the same phase of the two clocks,
// once with a block of zeros right behind and once with nothing behind. The
// zero block leaves the word as it is, so the two answers must agree.

// With fewer lanes, the units of a later group are measured only in a later
// block of the window, so their case runs behind lead-in blocks.
localparam int LEAD_BLOCKS = 8 / EST_LANES - 1;
localparam int LATE_READ_AT = 340 + 32 * LEAD_BLOCKS;

int           frame_length = 0;
longint       frame_base = 0;
int           frames_used = 0;
block_source  case_source;
block_source  zero_source;

// Both clocks toggle on whole picoseconds, so their edges repeat after the
// least common multiple of the two periods.
function automatic int common_frame();
  longint core_ps = 2 * longint'($rtoi(core_period * 500.0 + 0.5));
  longint reg_ps = 2 * longint'($rtoi(reg_period * 500.0 + 0.5));
  longint a = core_ps;
  longint b = reg_ps;
  while (b != 0) begin
    longint rest = a % b;
    a = b;
    b = rest;
  end
  return int'(reg_ps / a);
endfunction

task automatic read_accum(input int slot, input int unit, input int field, output logic [31:0] value);
  access_t result;
  string reason;
  csr_access(1'b0, 16'h0400 + 16'(32 * slot + 4 * unit + field), '0, result);
  value = result.data;
  reason = board.acc_read(slot, unit, field, result.data, read_low(result), result.acknowledged);
  if (reason != "") fail(reason);
endtask

// One case in a frame of its own. A core reset zeroes the accumulators,
// and the block starts lead cycles before the read of P_p of slot 31.
task automatic late_read(input int lead, input bit behind, input int unit, output logic [31:0] value);
  longint start = frame_base + longint'(frames_used) * frame_length;
  int lead_in = unit / EST_LANES;
  frames_used++;
  while (cycle < start) @(negedge core_clk);
  core_reset(32);
  fork
    begin
      while (cycle < start + LATE_READ_AT - lead - 32 * lead_in) @(negedge core_clk);
      source = case_source;
      repeat (lead_in) send_block();
      send_block();
      if (behind) begin
        source = zero_source;
        send_block();
      end
      @(negedge core_clk);
      bin_in_valid = 1'b0;
      bin_in_start = 1'b0;
      bin_in_data = '0;
    end
    begin
      while (cycle < start + LATE_READ_AT) @(negedge core_clk);
      read_accum(31, unit, 2, value);
    end
  join
endtask

task automatic test_late_reads();
  int early = 24;
  int late = 72;
  int first_new;
  logic [31:0] value;
  logic [31:0] written;

  frame_length = common_frame();
  if (frame_length > 5000)
    fail($sformatf("the clock periods repeat their phase only every %0d core_clk cycles", frame_length));

  // no bin of the block is zero, so every P_p changes when it is written
  case_source = new();
  case_source.make(image_i, image_q, amplitude);
  for (int beat = 0; beat < 32; beat++)
    for (int lane = 0; lane < 16; lane++)
      if (case_source.beats[beat][20 * lane +: 20] == 20'h0) case_source.beats[beat][20 * lane] = 1'b1;
  zero_source = new();
  zero_source.make(0, 0, 0);

  wait_ready();
  write_config(make_config(1, 0, 1, 1));
  settle(CONFIG_SETTLE);
  frame_base = cycle + 10;

  // the smallest lead at which the read returns the written word, with the
  // zero block behind
  late_read(early, 1'b1, 0, value);
  if (value != 0) fail($sformatf("a read raised %0d cycles after the block's beat 0 already returned the written word", early));
  late_read(late, 1'b1, 0, value);
  if (value == 0) fail($sformatf("a read raised %0d cycles after the block's beat 0 still returned the old word", late));
  while (late - early > 1) begin
    int middle = (early + late) / 2;
    late_read(middle, 1'b1, 0, value);
    if (value == 0) early = middle;
    else late = middle;
  end
  first_new = late;

  // every unit, in the first three cycles after the lane has read its word
  for (int unit = 0; unit < 8; unit++) begin
    late_read(first_new + 1, 1'b1, unit, written);
    if (written == 0) fail($sformatf("ACCUM slot 31 unit %0d still read 0 after its block", unit));
    for (int lead = first_new; lead < first_new + 3; lead++) begin
      late_read(lead, 1'b0, unit, value);
      if (value !== written)
        fail($sformatf("ACCUM slot 31 unit %0d read %08h with no block behind and %08h with one, raised %0d cycles after beat 0",
                       unit, value, written, lead));
    end
  end
  settle(LATENCY + 40);
  $display("late reads: the written word is returned from a lead of %0d cycles, %0d frames of %0d cycles",
           first_new, frames_used, frame_length);
endtask

//------------------------------------------------------------------------
// convergence of a flat image, and a strong image that saturates
//------------------------------------------------------------------------

// A block whose every bin is (value, value)
task automatic make_flat_block(input int value);
  source = new();
  for (int beat = 0; beat < 32; beat++) begin
    for (int lane = 0; lane < 16; lane++) begin
      source.clean[beat][lane] = '{value, value};
      source.beats[beat][20 * lane +: 20] = {10'(value), 10'(value)};
    end
  end
endtask

// Mean and rms of the coefficient error e = b + w over all 512
// coefficients, in coefficient LSBs, from a readback of every COEF word.
// group_error is the largest mean over the units that the lanes measure in
// the same block (all 8 units at 8 lanes).
task automatic coefficient_error(output real mean_error, output real rms_error, output real group_error);
  real sum_i = 0.0;
  real sum_q = 0.0;
  real squares = 0.0;
  real group_i [8] = '{default: 0.0};
  real group_q [8] = '{default: 0.0};
  real target_i = real'(image_i) / 8.0;
  real target_q = real'(image_q) / 8.0;
  real size = 64.0 * real'(EST_LANES);
  logic [31:0] value;
  for (int slot = 0; slot < 32; slot++) begin
    for (int unit = 0; unit < 8; unit++) begin
      check_coef(slot, unit, value);
      for (int half = 0; half < 2; half++) begin
        real ei = real'($signed(value[16 * half +: 8])) + target_i;
        real eq = real'($signed(value[16 * half + 8 +: 8])) + target_q;
        sum_i += ei;
        sum_q += eq;
        squares += ei * ei + eq * eq;
        group_i[unit / EST_LANES] += ei;
        group_q[unit / EST_LANES] += eq;
      end
    end
  end
  mean_error = $sqrt((sum_i / 512.0) ** 2 + (sum_q / 512.0) ** 2);
  rms_error = $sqrt(squares / 512.0);
  group_error = 0.0;
  for (int group = 0; group < 8 / EST_LANES; group++) begin
    real error = $sqrt((group_i[group] / size) ** 2 + (group_q[group] / size) ** 2);
    if (error > group_error) group_error = error;
  end
endtask

// Convergence at the smallest window, where the units measured in a
// window's first block see one window more of loop delay than the rest and
// the step must be 1 or more. The mirror bins carry only the image of their
// positive bins, so the correlation holds little noise, and the mean error
// of each group follows the loop. With a step of 2^0 the first group would
// swing by about the image from window to window.
task automatic smallest_window(input bit write_zero);
  localparam int WINDOWS = 16;
  real mean_error;
  real rms_error;
  real group_error;
  real image_lsb;

  core_reset(32);
  wait_ready();
  image_i = 300;
  image_q = -200;
  amplitude = 400;
  mirror_amplitude = 0;
  image_lsb = $sqrt(real'(image_i * image_i + image_q * image_q)) / 8.0;
  csr_write(ADDR_WINDOW, 32'(MIN_WINDOW));
  csr_write(ADDR_STEP, write_zero ? 32'h0 : 32'h1);
  expect_read(ADDR_STEP, 32'h1, $sformatf("STEP written with %0d at the smallest window", !write_zero));
  csr_write(ADDR_CTRL, 32'h1);
  settle(CONFIG_SETTLE + 20);

  good_blocks_in((WINDOWS - 3) << MIN_WINDOW);
  for (int window = WINDOWS - 2; window <= WINDOWS; window++) begin
    good_blocks_in(1 << MIN_WINDOW);
    idle(LATENCY + 40);
    coefficient_error(mean_error, rms_error, group_error);
    $display("image of %0.1f LSB at the smallest window (n = %0d), STEP written with %0d: after window %0d mean error %0.2f LSB, largest group %0.2f LSB, rms %0.2f LSB",
             image_lsb, MIN_WINDOW, !write_zero, window, mean_error, group_error, rms_error);
    if (group_error > image_lsb / 4.0)
      fail($sformatf("mean coefficient error of a lane group %0.2f LSB after window %0d at n = %0d, against an image of %0.1f LSB",
                     group_error, window, MIN_WINDOW, image_lsb));
  end
  mirror_amplitude = -1;
endtask

task automatic test_converge();
  real image_before;
  real image_after;
  real mean_error;
  real rms_error;
  real group_error;
  real image_lsb;
  int windows = 8;

  wait_ready();
  image_i = 51;
  image_q = 31;
  amplitude = 300;
  image_lsb = $sqrt(real'(image_i * image_i + image_q * image_q)) / 8.0;

  // (n, s) = (5, 1): the mean error falls by about half a window, so after
  // eight windows it is far below the image and what is left is noise. The
  // bound of a quarter of the image is about twice the noise seen.
  configure(make_config(1, 0, 5, 1));
  meter = new();
  measuring = 1'b1;
  good_blocks_in(2);
  idle(LATENCY + 40);
  image_before = meter.decibels();
  good_blocks_in(32 * windows - 2);
  idle(LATENCY + 40);
  measuring = 1'b0;
  coefficient_error(mean_error, rms_error, group_error);
  $display("flat image of %0.1f LSB at (n, s) = (5, 1): %0.1f dB before; after %0d windows mean error %0.2f LSB, largest group %0.2f LSB, rms %0.2f LSB",
           image_lsb, image_before, windows, mean_error, group_error, rms_error);
  if (image_before < -30.0) fail($sformatf("the image before correction is only %0.1f dB; the measurement is not sensitive", image_before));
  if (mean_error > image_lsb / 4.0)
    fail($sformatf("mean coefficient error %0.2f LSB after %0d windows, against an image of %0.1f LSB", mean_error, windows, image_lsb));
  if (group_error > image_lsb / 2.0)
    fail($sformatf("mean coefficient error of a lane group %0.2f LSB after %0d windows, against an image of %0.1f LSB",
                   group_error, windows, image_lsb));

  // a strong image drives coefficients and outputs into saturation
  core_reset(32);
  wait_ready();
  configure(make_config(1, 0, 2, 1));
  image_i = 1280;
  image_q = -614;
  amplitude = 420;
  good_blocks_in(36);
  idle(LATENCY + 40);
  read_all_coef();
  for (int i = 0; i < 16; i++) check_accum(int'($urandom_range(31)), int'($urandom_range(7)), int'($urandom_range(3)));

  // the shortest windows over amplitudes from 1 to full scale, so that the
  // pair powers put their leading one at every bit
  configure(make_config(1, 0, MIN_WINDOW, 1));
  image_i = 51;
  image_q = 31;
  for (int scale = 0; scale < 10; scale++) begin
    amplitude = (scale == 9) ? 511 : 1 << scale;
    good_blocks_in(2);
  end
  image_i = 1280;
  amplitude = 511;
  good_blocks_in(4);
  idle(LATENCY + 40);
  read_all_coef();

  // Bins of (-512, -512) from zero coefficients give every pair P = 2^20
  // exactly at 8 lanes, whose leading one is bit 20 with nothing above it.
  // With fewer lanes a unit's window sums hold half as many blocks, so
  // there the outputs must pass full scale: coefficients driven to their
  // limit by a strong image turn bins of (511, 511) into outputs of about
  // (1023, 500).
  core_reset(32);
  wait_ready();
  configure(make_config(1, 0, MIN_WINDOW, 1));
  repeat (1 << MIN_WINDOW) begin
    make_flat_block(-512);
    send_block();
  end
  good_blocks_in(2);
  idle(LATENCY + 40);
  read_all_coef();
  image_i = -1280;
  image_q = -1280;
  amplitude = 300;
  good_blocks_in(12 << MIN_WINDOW);
  repeat ((1 << MIN_WINDOW) + 2) begin
    make_flat_block(511);
    send_block();
  end
  idle(LATENCY + 40);
  read_all_coef();

  // with fewer lanes, the smallest window with STEP written as 1 and as 0
  if (EST_LANES < 8) begin
    smallest_window(1'b0);
    smallest_window(1'b1);
  end
endtask

//------------------------------------------------------------------------
// accum_reads: accumulator words read back to back under traffic
//------------------------------------------------------------------------

// One burst of reads from each cycle of a block, most of them on unit 4 at
// slots spread around the one the lanes are at. Each read is judged with
// the word changing exactly at the lane's read of its slot.
task automatic accum_bursts(input int reads);
  for (int phase = 0; phase < 32; phase++) begin
    while (cycle - last_block_start != longint'(phase)) @(negedge core_clk);
    keep_request = reads - 1;
    for (int k = 0; k < reads - 1; k++) check_accum((phase + 7 * k) % 32, 4, (phase + k) % 4, 1'b1);
    check_accum(int'($urandom_range(31)), int'($urandom_range(7)), int'($urandom_range(3)), 1'b1);
  end
endtask

task automatic test_accum_reads();
  wait_ready();
  configure(make_config(1, 0, 2, 3));

  // blocks back to back, then with short gaps after some of them
  start_traffic(0);
  settle(5 * 32);
  accum_bursts(5);
  stop_traffic();
  start_traffic(6);
  settle(2 * 32);
  accum_bursts(5);
  stop_traffic();

  // Single blocks with a gap behind, and a read of one of the last slots
  // that reaches the core at a sweep of cycles around the lanes' read and
  // write of that slot. With no block behind, the free port serves it once
  // the write has landed.
  for (int trial = 0; trial < 36; trial++) begin
    int slot = 31 - trial % 3;
    int unit = (trial % 2 == 0) ? 4 : trial % 8;
    @(negedge reg_clk);
    fork
      begin
        repeat (trial / 3) @(negedge core_clk);
        make_block();
        send_block();
        idle(LATENCY + 40);
      end
      begin
        repeat (8) @(negedge reg_clk);
        check_accum(slot, unit, 2 + trial % 2, 1'b1, 1'b1);
      end
    join
  end

  // no traffic: the free port returns the last words written
  idle(LATENCY + 40);
  keep_request = 7;
  for (int unit = 0; unit < 8; unit++) check_accum(4 * unit + 3, unit, unit % 4, 1'b1);
  $display("accumulator reads: slowest core access %0d reg_clk cycles", slowest_core_access);
endtask

//------------------------------------------------------------------------
// update_count: STATUS[31:16] over windows, drops, resets and swaps
//------------------------------------------------------------------------

// A STATUS read that the reference judges, and that must also be exactly
// the word given
task automatic expect_status(input int count, input int bad, input bit frame_error, input string what,
                             input bit now = 1'b0);
  access_t result;
  logic [31:0] expected = {16'(count), 8'(bad), 6'h0, 1'b1, frame_error};
  read_status(result, now);
  if (result.abandoned) fail($sformatf("%s: the STATUS read was abandoned", what));
  if (result.data !== expected) fail($sformatf("%s: STATUS read %08h, expected %08h", what, result.data, expected));
endtask

task automatic read_count(output int count, input bit now = 1'b0);
  access_t result;
  read_status(result, now);
  count = int'(result.data[31:16]);
endtask

realtime core_rise_time = 0.0;

always @(posedge core_clk) core_rise_time = $realtime;

// Called on a falling reg_clk edge, for a request raised there. The
// register side raises its level on the next rising reg_clk edge, and the
// core's two-flop synchronizer passes it on the second core_clk edge after
// that, which starts the serve cycle. Returns the bench cycle of that edge,
// or -1 when a core_clk edge meets the reg_clk edge and the order is open.
function automatic longint serve_cycle();
  realtime raised = $realtime + reg_period / 2.0;
  realtime next = core_rise_time + core_period;
  longint edges = cycle;
  while (next < raised - 0.001) begin
    edges++;
    next += core_period;
  end
  if (next < raised + 0.001) return -1;
  return edges + 1;
endfunction

// Reads under back-to-back windows of the shortest length, each served at a
// chosen offset from a swap, and judged against the reference in that one
// cycle. With fewer lanes a swap comes every second block or less often, so
// the reference gives the cycle of one.
task automatic reads_across_swaps();
  access_t result;
  string reason;
  int period = 32 << MIN_WINDOW;

  for (int offset = 0; offset < period; offset++) begin
    longint served = -1;
    repeat (6) @(negedge reg_clk);
    while (served < 0) begin
      longint anchor;
      @(negedge reg_clk);
      served = serve_cycle();
      anchor = (EST_LANES == 8) ? last_block_start + SWAP_CYCLE : board.last_swap();
      if (served >= 0 && (served - anchor + 2 * period) % period != offset) served = -1;
    end
    fork
      read_status(result, 1'b1);
      begin
        @(posedge reg_clk);
        if (cycle + 1 != served) fail($sformatf("serve cycle %0d predicted, the edges give %0d", served, cycle + 1));
      end
    join
    reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), served, served);
    if (reason != "") fail($sformatf("read served at offset %0d from a swap: %s", offset, reason));
  end
  $display("update count: reads served at all %0d offsets from a swap, its own cycle included", period);
endtask

task automatic test_update_count();
  access_t result;
  int earlier;
  int later;

  // from start-up, where both resets came from a scrambled state
  wait_ready();
  expect_status(0, 0, 1'b0, "after start-up");

  // the shortest windows (one block at 8 lanes, two at 4), where block
  // n + 1 swaps the update, also after an idle gap
  configure(make_config(1, 0, MIN_WINDOW, 1));
  good_blocks_in(6 << MIN_WINDOW);
  idle(LATENCY + 40);
  expect_status(5, 0, 1'b0, "after six of the shortest windows");
  idle(300);
  good_blocks_in(1);
  idle(LATENCY + 40);
  expect_status(6, 0, 1'b0, "after block n + 1 came behind an idle gap");

  // four-block windows, counted from 0 after a core reset
  core_reset(32);
  expect_status(0, 0, 1'b0, "in the first cycle after a core reset");
  configure(make_config(1, 0, 2, 2));
  good_blocks_in(13);
  idle(LATENCY + 40);
  expect_status(3, 0, 1'b0, "after three four-block windows and block n + 1");

  // windows that close with freeze set and swap nothing
  configure(make_config(1, 1, 2, 2));
  good_blocks_in(11);
  idle(LATENCY + 40);
  expect_status(3, 0, 1'b0, "after three windows closed with freeze set");
  configure(make_config(1, 0, 2, 2));
  good_blocks_in(5);
  idle(LATENCY + 40);
  expect_status(4, 0, 1'b0, "after the first window with freeze clear again");

  // enable cleared before the swap, so block n + 1 drops the update. The
  // first block, with enable clear, ends the four-block window in progress.
  configure(make_config(0, 0, 1, 2));
  good_blocks_in(1);
  configure(make_config(1, 0, 1, 2));
  good_blocks_in(2);
  configure(make_config(0, 0, 1, 2));
  good_blocks_in(1);
  idle(LATENCY + 40);
  expect_status(4, 0, 1'b0, "after block n + 1 came with enable clear");

  // enable cleared after the swap, which is counted, then blocks with
  // enable clear that close no window
  configure(make_config(1, 0, 1, 2));
  good_blocks_in(3);
  configure(make_config(0, 0, 1, 2));
  good_blocks_in(4);
  idle(LATENCY + 40);
  expect_status(5, 0, 1'b0, "after enable was cleared behind a swap");

  // updates dropped by a bad block n + 1 and by a bad last block of a window
  configure(make_config(1, 0, 1, 2));
  good_blocks_in(2);
  make_block();
  send_block(9);
  idle(3);
  good_blocks_in(1);
  make_block();
  send_block(0, 20);
  good_blocks_in(4);
  idle(LATENCY + 40);
  expect_status(6, 2, 1'b1, "after updates dropped by bad blocks");

  // a write reaches bit 0 alone
  csr_write(ADDR_STATUS, 32'hFFFF_0000);
  expect_status(6, 2, 1'b1, "after a write of FFFF0000");
  csr_write(ADDR_STATUS, 32'h5A5A_FFFE);
  expect_status(6, 2, 1'b1, "after a write of 5A5AFFFE");
  csr_write(ADDR_STATUS, 32'hA5A5_0001);
  expect_status(6, 2, 1'b0, "after a write of A5A50001");

  // reads that meet a swap
  configure(make_config(1, 0, 0, 1));
  start_traffic(0);
  settle(8 * 32);
  reads_across_swaps();

  // core reset in mid-traffic, with a read raised during it and one in
  // the first cycle after it
  read_count(earlier);
  if (earlier < (40 >> MIN_WINDOW))
    fail($sformatf("update count %0d under the shortest windows, at least %0d expected", earlier, 40 >> MIN_WINDOW));
  fork
    core_reset(32);
    begin
      repeat (4) @(negedge core_clk);
      expect_status(0, 0, 1'b0, "raised during a core reset");
    end
  join
  settle(READY_MAX + CONFIG_SETTLE + 8 * 32);
  read_count(earlier);
  if (earlier == 0) fail("no update counted under traffic after a core reset");
  core_reset(32);
  expect_status(0, 0, 1'b0, "in the first cycle after a core reset in mid-traffic");
  settle(READY_MAX + CONFIG_SETTLE + 8 * 32);

  // register reset in mid-traffic, which abandons a read and leaves the
  // count running until the defaults' enable clear stops it
  read_count(earlier);
  fork
    read_status(result);
    begin
      @(negedge reg_clk);
      @(negedge reg_clk);
      reg_reset(4);
      read_count(later, 1'b1);
    end
  join
  if (!result.abandoned) fail("the STATUS read was not abandoned by the register reset");
  if (later == 0 || later < earlier)
    fail($sformatf("update count %0d after a register reset, %0d before it", later, earlier));
  settle(CONFIG_SETTLE + 4 * 32);
  read_count(earlier);
  settle(8 * 32);
  read_count(later);
  if (later != earlier) fail($sformatf("update count went from %0d to %0d with enable clear", earlier, later));

  // both resets together
  write_config(make_config(1, 0, 0, 1));
  settle(CONFIG_SETTLE + 8 * 32);
  fork
    core_reset(32);
    begin
      repeat (5) @(negedge core_clk);
      reg_reset(4);
    end
  join
  expect_status(0, 0, 1'b0, "in the first cycle after both resets", 1'b1);
  stop_traffic();
  idle(LATENCY + 40);
  check_status();
  $display("update count: up to %0d hypotheses were open at once", board.peak);
  bad_block_count();
endtask

//------------------------------------------------------------------------
// bad block count: STATUS[15:8] up to saturation, across writes and
// resets, and reads served as a block becomes bad (in the update_count run)
//------------------------------------------------------------------------

// A STATUS read that the reference judges, with the bad block count and
// frame_error given exactly
task automatic expect_bad(input int bad, input bit frame_error, input string what, input bit now = 1'b0);
  access_t result;
  read_status(result, now);
  if (result.abandoned) fail($sformatf("%s: the STATUS read was abandoned", what));
  if (result.data[15:8] !== 8'(bad) || result.data[0] !== frame_error)
    fail($sformatf("%s: STATUS read %08h, expected bad block count %0d and frame_error %0d", what, result.data, bad,
                   frame_error));
endtask

// Bad blocks back to back, each broken at a beat from 1 to 31 that moves
// from block to block. Most are broken by the next block's start and every
// fourth, and the last, by valid low.
task automatic bad_blocks_in(input int count);
  make_block();
  for (int i = 0; i < count; i++) begin
    int length = 1 + (7 * i + count) % 31;
    for (int beat = 0; beat < length; beat++) begin
      @(negedge core_clk);
      bin_in_valid = 1'b1;
      bin_in_start = (beat == 0);
      bin_in_data = source.beats[beat];
    end
    if (i % 4 == 3 || i == count - 1) begin
      @(negedge core_clk);
      bin_in_valid = 1'b0;
      bin_in_start = 1'(i % 2);
    end
  end
  idle(LATENCY + 40);
endtask

// One block, broken in the cycle set by breaks (valid low, or an early
// start whose block then runs to its end), beside a STATUS read served a
// chosen number of cycles after the block becomes bad. The block becomes
// bad in the cycle after its breaking beat, and the read is served in the
// cycle after the one that serve_cycle returns, so the offset is served
// minus breaks. The reference judges the read in its one cycle.
task automatic read_at_bad_block(input int offset, input bit early, input int bad);
  access_t result;
  string reason;
  longint served = -1;
  longint breaks = -1;
  longint start = -1;

  make_block();
  fork
    begin
      for (int beat = 0; beat < 32; beat++) begin
        @(negedge core_clk);
        if (beat == 0) start = cycle;
        if (cycle == breaks) begin
          bin_in_valid = early;
          bin_in_start = early;
          bin_in_data = source.beats[0];
          break;
        end
        if (beat == 31) fail("the block reached its last beat before the cycle chosen for its break");
        bin_in_valid = 1'b1;
        bin_in_start = (beat == 0);
        bin_in_data = source.beats[beat];
      end
      if (early) begin
        for (int beat = 1; beat < 32; beat++) begin
          @(negedge core_clk);
          bin_in_valid = 1'b1;
          bin_in_start = 1'b0;
          bin_in_data = source.beats[beat];
        end
      end
      idle(1);
    end
    begin
      @(negedge core_clk);
      while (served < 0) begin
        @(negedge reg_clk);
        served = serve_cycle();
      end
      breaks = served - offset;
      if (start < 0 || breaks <= start) fail($sformatf("break at cycle %0d, not after beat 0 at %0d", breaks, start));
      fork
        read_status(result, 1'b1);
        begin
          @(posedge reg_clk);
          if (cycle + 1 != served) fail($sformatf("serve cycle %0d predicted, the edges give %0d", served, cycle + 1));
        end
      join
    end
  join

  reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), served, served);
  if (reason != "") fail($sformatf("read served %0d cycles after a block became bad: %s", offset, reason));
  if (result.data[15:8] !== 8'(offset > 0 ? bad + 1 : bad))
    fail($sformatf("read served %0d cycles after a block became bad: STATUS read %08h, bad block count %0d before it",
                   offset, result.data, bad));
  idle(LATENCY + 40);
  expect_bad(bad + 1, 1'b1, $sformatf("the read after one served %0d cycles after a block became bad", offset));
endtask

task automatic bad_block_count();
  int bad = 0;

  // From both resets, enable is clear, and bad blocks count all the same
  expect_bad(0, 1'b0, "after both resets");
  bad_blocks_in(100);
  bad += 100;
  expect_bad(bad, 1'b1, "after 100 bad blocks with enable clear");

  // with enable set, and good blocks between, up to one short of the limit
  configure(make_config(1, 0, 0, 1));
  bad_blocks_in(90);
  good_blocks_in(3);
  bad_blocks_in(64);
  bad += 154;
  expect_bad(bad, 1'b1, "one bad block short of saturation");
  bad_blocks_in(1);
  expect_bad(255, 1'b1, "at saturation");
  bad_blocks_in(11);
  good_blocks_in(2);
  expect_bad(255, 1'b1, "after 266 bad blocks");

  // frame_error clears on a write of 1, which leaves the count
  csr_write(ADDR_STATUS, 32'h0000_0001);
  expect_bad(255, 1'b0, "after a write of 00000001");
  bad_blocks_in(1);
  csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
  expect_bad(255, 1'b0, "after a write of FFFFFFFF");

  // a register reset alone leaves the count
  reg_reset(4);
  expect_bad(255, 1'b0, "after a register reset", 1'b1);
  write_config(make_config(1, 0, 0, 1));

  // A core reset clears it. Two bad blocks during the reset and one that
  // starts in the fill after it are not counted.
  fork
    begin
      core_reset(32);
      repeat (4) @(negedge core_clk);
      make_block();
      send_block(12);
    end
    begin
      repeat (6) @(negedge core_clk);
      make_block();
      send_block(0, 4);
      send_block(7);
    end
    begin
      repeat (4) @(negedge core_clk);
      expect_bad(0, 1'b0, "raised during a core reset");
    end
  join
  idle(CONFIG_SETTLE);
  expect_bad(0, 1'b0, "after a bad block that started in the fill");

  // counting again
  bad = 0;
  bad_blocks_in(3);
  bad += 3;
  expect_bad(bad, 1'b1, "after three bad blocks behind a core reset");

  // reads served in the cycles around the one in which a block becomes bad
  for (int offset = -2; offset <= 2; offset++) begin
    for (int early = 0; early < 2; early++) begin
      read_at_bad_block(offset, early[0], bad);
      bad++;
    end
  end

  // both resets together
  fork
    core_reset(32);
    begin
      repeat (5) @(negedge core_clk);
      reg_reset(4);
    end
  join
  expect_bad(0, 1'b0, "in the first cycle after both resets", 1'b1);
  $display("bad block count: saturated at 255, cleared by core resets alone, reads served at offsets -2 to 2");
endtask

//------------------------------------------------------------------------
// count_wrap: 65,536 swaps bring the update count back to 0
//------------------------------------------------------------------------

// The reference cannot follow this many blocks, so the run checks exact
// counts itself. After k blocks back to back in the shortest windows of
// 2^n blocks, (k - 1) >> n updates have swapped (k - 1 at 8 lanes).
task automatic test_count_wrap();
  int sent = 0;

  wait_ready();
  expect_read(ADDR_STATUS, 32'h0000_0002, "STATUS after start-up");
  configure(make_config(1, 0, MIN_WINDOW, 1));
  make_block();
  for (int part = 0; part < 8; part++) begin
    repeat (8192 << MIN_WINDOW) send_block();
    sent += 8192 << MIN_WINDOW;
    idle(LATENCY + 40);
    expect_read(ADDR_STATUS, {16'((sent - 1) >> MIN_WINDOW), 16'h0002}, $sformatf("STATUS after %0d blocks", sent));
  end
  repeat (2) begin
    send_block();
    sent++;
    idle(LATENCY + 40);
    expect_read(ADDR_STATUS, {16'((sent - 1) >> MIN_WINDOW), 16'h0002}, $sformatf("STATUS after %0d blocks", sent));
  end
  $display("count wrap: %0d blocks in windows of %0d", sent, 1 << MIN_WINDOW);
endtask

//------------------------------------------------------------------------
// config_sets: configuration sets that reach the core at every offset of
// a window, two fields in one transfer or one field alone
//------------------------------------------------------------------------

// Blocks run back to back in frames of the clocks' common period, with the
// frame's spare cycles idle at its end. Every frame then holds its blocks
// at the same phases of both clocks, so writes placed alike in two frames
// reach the core in the same cycle of the same block. No write is
// acknowledged in the last SET_TAIL_BLOCKS blocks of a frame, so the block
// period stays 32 cycles until the core must have it.
localparam int SET_TAIL_BLOCKS = 5;

// Cycles from a trial's first write to its restore and to the next trial.
// The restore is raised before the write must be in the core, which the
// reference follows by forking over both.
localparam int PAIR_RESTORE = 100;
localparam int PAIR_CYCLES = 290;
localparam int SINGLE_RESTORE = 70;
localparam int SINGLE_CYCLES = 250;

longint set_base = 0;
int     set_frame = 0;
bit     framed_on = 1'b0;
bit     framed_running = 1'b0;
bit     set_open [2][64];
longint next_block = -1;
int     next_place = -1;
int     watched [$];

// single writes
string       field_names [4] = '{"STEP", "freeze", "WINDOW", "enable"};
logic [31:0] single_values [4] = '{32'h5, 32'h3, 32'(MIN_WINDOW + 1), 32'h0};
logic [31:0] single_restores [4] = '{32'h1, 32'h1, 32'(MIN_WINDOW), 32'h1};
longint      single_raised [64];
longint      single_acknowledged [64];
int          single_offset [64];
int          single_half [64];

task automatic framed_traffic();
  framed_running = 1'b1;
  while (cycle < set_base - 1) idle(1);
  while (framed_on) begin
    repeat (set_frame / 32) begin
      make_block();
      send_block();
    end
    idle(set_frame % 32);
  end
  framed_running = 1'b0;
endtask

// block of the frames at a cycle
function automatic longint frame_block(input longint at, output int place, output int offset);
  longint from_base = at - set_base;
  place = int'(from_base % set_frame) / 32;
  offset = int'(from_base % set_frame) % 32;
  return (from_base / set_frame) * (set_frame / 32) + place;
endfunction

// Offset of a cycle from the start of its window, or -1 near the end of a
// frame or while the hypotheses differ on the window
function automatic int window_offset(input longint at);
  int place;
  int offset;
  longint index = frame_block(at, place, offset);
  if (at < set_base || place >= set_frame / 32 - SET_TAIL_BLOCKS) return -1;
  if (MIN_WINDOW == 0) return offset;
  if (next_place < 0 || index < next_block) return -1;
  return int'((longint'(next_place) + index - next_block) % (1 << MIN_WINDOW)) * 32 + offset;
endfunction

// watched writes noted by a hypothesis
function automatic int note_words(input string note);
  int words = 0;
  for (int i = 0; i < note.len(); i++) if (note[i] == " ") words++;
  return words;
endfunction

// cycle noted for watched write i
function automatic longint note_word(input string note, input int i);
  int words = 0;
  int from = -1;
  for (int k = 0; k < note.len(); k++) begin
    if (note[k] == " ") begin
      if (words == i) from = k + 1;
      else if (words == i + 1) return longint'(note.substr(from, k - 1).atoi());
      words++;
    end
  end
  return (from < 0) ? -1 : longint'(note.substr(from, note.len() - 1).atoi());
endfunction

// After each block, the window place of the next one. Each hypothesis
// appends to its note the beat 0 cycle of the first block it ran on each
// watched write, which copies of it inherit.
task automatic follow_blocks();
  int seen = good_blocks;
  forever begin
    @(negedge core_clk);
    if (good_blocks != seen && board.live.size() > 0) begin
      int place;
      int offset;
      seen = good_blocks;
      next_block = frame_block(block_start, place, offset) + 1;
      next_place = board.live[0].window_count;
      foreach (board.live[h]) begin
        int taken = note_words(board.live[h].note);
        if (board.live[h].window_count != next_place) next_place = -1;
        if (taken < watched.size() && board.live[h].version >= watched[taken])
          board.live[h].note = {board.live[h].note, $sformatf(" %0d", block_start)};
      end
    end
  end
endtask

// On a falling reg_clk edge, the bench cycle at the falling edge ahead
// reg_clk cycles later, or -1 where a rising core_clk edge meets either.
// Edges lie on whole picoseconds and must count alike in every frame, so
// the margin is half a picosecond.
function automatic longint reg_edge_cycle(input int ahead);
  realtime at = $realtime + ahead * reg_period;
  realtime next = core_rise_time + core_period;
  longint edges = cycle;
  if ($realtime - core_rise_time < 0.0005 || next - $realtime < 0.0005) return -1;
  while (next < at - 0.0005) begin
    edges++;
    next += core_period;
  end
  if (next < at + 0.0005) return -1;
  return edges;
endfunction

// Half of core_clk that the current time falls in, from a rising edge, or
// -1 near the edges. At 1.4 GHz the reg_clk edges creep by 2 ps a cycle
// against core_clk, and a transfer arrives the same number of cycles after
// its acknowledge from every reg_clk edge in one half, but the number can
// step between the halves. A sweep of offsets that mixed the halves could
// then miss a cycle of arrival, so each sweep keeps to one half.
function automatic int core_half();
  real phase = ($realtime - core_rise_time) / core_period;
  if (phase < 0.02 || (phase > 0.42 && phase < 0.52) || phase > 0.92) return -1;
  return (phase < 0.5) ? 0 : 1;
endfunction

// next falling reg_clk edge with a usable acknowledge
task automatic next_edge(input int ahead, output int half, output int offset, output longint acknowledged);
  do begin
    @(negedge reg_clk);
    acknowledged = reg_edge_cycle(ahead);
    half = core_half();
    offset = (acknowledged < 0 || half < 0) ? -1 : window_offset(acknowledged);
  end while (offset < 0);
endtask

task automatic next_frame(output longint start);
  start = set_base + longint'(set_frame) * ((cycle - set_base) / set_frame + 1);
  while (cycle < start) @(negedge core_clk);
endtask

// WINDOW and STEP written right behind a CTRL write are acknowledged while
// CTRL's transfer is still in flight, so they reach the core together in
// the next one. A block that ran on n from the old set and s from the new one
// matches no hypothesis of the reference. s is 5 from the first half of
// core_clk and 0 from the second, and at one-block windows each half sweeps
// the STEP acknowledge over all 32 offsets. Longer windows share one sweep
// of their offsets between the halves.
task automatic pair_sweep();
  int offsets = 32 << MIN_WINDOW;
  int trials = (MIN_WINDOW == 0) ? 2 * offsets : offsets;
  int steps [2] = '{5, 0};
  longint start;

  next_frame(start);
  foreach (set_open[half, i]) set_open[half][i] = (i < offsets);
  repeat (trials) begin
    int half;
    int offset;
    int group;
    longint predicted;
    longint raised;
    access_t result;
    do begin
      next_edge(5, half, offset, predicted);
      group = (MIN_WINDOW == 0) ? half : 0;
    end while (!set_open[group][offset]);
    raised = cycle;
    $display("config sets: (n, s) = (%0d, %0d) after CTRL, STEP acknowledged %0d cycles into a window at cycle %0d",
             MIN_WINDOW + 1, steps[half], offset, predicted);
    keep_request = 2;
    csr_access(1'b1, ADDR_CTRL, 32'h1, result, 1'b1);
    csr_access(1'b1, ADDR_WINDOW, 32'(MIN_WINDOW + 1), result);
    csr_access(1'b1, ADDR_STEP, 32'(steps[half]), result);
    if (result.acknowledged != predicted)
      fail($sformatf("STEP acknowledged in cycle %0d, %0d predicted", result.acknowledged, predicted));
    set_open[group][offset] = 1'b0;

    // back to the smallest window, where s = 0 becomes 1
    while (cycle < raised + PAIR_RESTORE) @(negedge core_clk);
    keep_request = (steps[half] != 0);
    csr_write(ADDR_WINDOW, 32'(MIN_WINDOW));
    if (registers.step != 1) csr_write(ADDR_STEP, 32'h1);
    while (cycle < raised + PAIR_CYCLES) @(negedge core_clk);
  end
endtask

// Single fields written and written back: STEP or WINDOW from the first
// half of core_clk and freeze or enable from the second, each half over all
// 32 offsets of a block. The STEP and freeze sweep and the WINDOW and
// enable sweep start at a frame and place their writes by the same rule,
// so trial i of both is raised at the same phase of the clocks and blocks.
task automatic single_sweep(input int fields [2], output longint taken [64]);
  longint start;
  string first;

  next_frame(start);
  foreach (set_open[half, i]) set_open[half][i] = (i < 32);
  foreach (board.live[h]) board.live[h].note = "";
  watched.delete();
  for (int trial = 0; trial < 64; trial++) begin
    int half;
    int offset;
    int field;
    logic [15:0] address;
    longint predicted;
    longint raised;
    access_t result;
    do next_edge(1, half, offset, predicted);
    while (!set_open[half][offset]);
    set_open[half][offset] = 1'b0;
    raised = cycle;
    field = fields[half];
    address = (field == 0) ? ADDR_STEP : (field == 2) ? ADDR_WINDOW : ADDR_CTRL;
    $display("config sets: %s alone, acknowledged %0d cycles into a block at cycle %0d", field_names[field], offset,
             predicted);
    csr_access(1'b1, address, single_values[field], result, 1'b1);
    watched.push_back(board.versions.size() - 1);
    if (result.acknowledged != predicted)
      fail($sformatf("%s acknowledged in cycle %0d, %0d predicted", field_names[field], result.acknowledged, predicted));
    if (fields[0] == 0) begin
      single_raised[trial] = raised - start;
      single_acknowledged[trial] = result.acknowledged - start;
      single_offset[trial] = offset;
      single_half[trial] = half;
    end else if (raised - start != single_raised[trial] || half != single_half[trial]) begin
      fail($sformatf("trial %0d of the %s writes was not placed as that of the %s writes", trial, field_names[field],
                     field_names[field == 2 ? 0 : 1]));
    end
    while (cycle < raised + SINGLE_RESTORE) @(negedge core_clk);
    csr_write(address, single_restores[field]);
    while (cycle < raised + SINGLE_CYCLES) @(negedge core_clk);
  end

  // last outputs, then one history
  settle(CONFIG_SETTLE + 4 * 32 + LATENCY);
  first = board.live[0].note;
  foreach (board.live[h])
    if (board.live[h].note != first)
      fail($sformatf("the hypotheses left differ on the first blocks that ran on the %s and %s writes",
                     field_names[fields[0]], field_names[fields[1]]));
  if (note_words(first) != 64)
    fail($sformatf("%0d of the 64 %s and %s writes were seen in a block", note_words(first), field_names[fields[0]],
                   field_names[fields[1]]));
  for (int trial = 0; trial < 64; trial++) taken[trial] = note_word(first, trial) - start;
  watched.delete();
endtask

// At one-block windows every field applies at the next beat 0, so writes
// placed alike must first be taken by the same block.
task automatic compare_fields(input longint first [64], input longint second [64], output int earliest,
                              output int latest);
  earliest = 1 << 30;
  latest = -1;
  for (int trial = 0; trial < 64; trial++) begin
    int half = single_half[trial];
    int delay [2];
    delay[0] = int'(first[trial] - single_acknowledged[trial]);
    delay[1] = int'(second[trial] - single_acknowledged[trial]);
    for (int i = 0; i < 2; i++) begin
      if (delay[i] < earliest) earliest = delay[i];
      if (delay[i] > latest) latest = delay[i];
    end
    if (delay[0] != delay[1])
      fail($sformatf("a %s write and a %s write, each acknowledged %0d cycles into a block at the same phase of both clocks, were first taken by the blocks whose beat 0 came %0d and %0d cycles after the acknowledge",
                     field_names[half], field_names[half + 2], single_offset[trial], delay[0], delay[1]));
  end
endtask

task automatic test_config_sets();
  longint step_freeze [64];
  longint window_enable [64];
  int earliest;
  int latest;

  wait_ready();
  configure(make_config(1, 0, MIN_WINDOW, 1));
  set_frame = common_frame();
  if (set_frame < 32 * (SET_TAIL_BLOCKS + 8) || set_frame > 5000)
    fail($sformatf("the clock periods repeat their phase every %0d core_clk cycles", set_frame));
  set_base = cycle + 10;
  framed_on = 1'b1;
  fork
    framed_traffic();
    follow_blocks();
  join_none

  pair_sweep();

  // With longer windows the fields of a set apply at different blocks, and
  // the config run sweeps single writes against the reference there.
  if (MIN_WINDOW == 0) begin
    single_sweep('{0, 1}, step_freeze);
    single_sweep('{2, 3}, window_enable);
    compare_fields(step_freeze, window_enable, earliest, latest);
  end

  framed_on = 1'b0;
  while (framed_running) @(negedge core_clk);
  idle(LATENCY + 40);
  check_status();
  $display("config sets: (n, s) = (%0d, 5) and (%0d, 0) with STEP acknowledged at every offset of a window, up to %0d hypotheses open",
           MIN_WINDOW + 1, MIN_WINDOW + 1, board.peak);
  if (MIN_WINDOW == 0)
    $display("config sets: STEP and WINDOW alone, and freeze and enable alone, at all 32 offsets of a block, first taken %0d to %0d cycles after their acknowledge",
             earliest, latest);
endtask

//------------------------------------------------------------------------
// run selection
//------------------------------------------------------------------------

function automatic bit vector_test(input string name);
  return name == "workload" || name == "traffic" || name == "readback" || name == "lanes4" || name == "lanes1"
         || name == "lanes2";
endfunction

task automatic run_test(input string name);
  case (name)
    "workload": run_vectors(name, 1'b1);
    "traffic", "readback", "lanes4", "lanes2", "lanes1": run_vectors(name, 1'b0);
    "framing": test_framing();
    "csr": test_csr();
    "config": test_config();
    "config_sets": test_config_sets();
    "resets": test_resets();
    "reset_reads": test_reset_reads();
    "late_reads": test_late_reads();
    "accum_reads": test_accum_reads();
    "converge": test_converge();
    "update_count": test_update_count();
    "count_wrap": test_count_wrap();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask

// The sign-off takes twelve runs at most, so a run can name several
// directed tests, separated by commas, which follow each other.
initial begin
  string name;
  string tests [$];
  int from = 0;
  if ($value$plusargs("test=%s", name)) test_name = name;
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  board = new(EST_LANES);
  reference_asked = $test$plusargs("reference");
  if (vector_test(test_name)) model_on = reference_asked || vectors_read_status(test_name);
  else model_on = reference_asked || test_name != "count_wrap";
  $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
  for (int i = 0; i <= test_name.len(); i++) begin
    if (i == test_name.len() || test_name[i] == ",") begin
      tests.push_back(test_name.substr(from, i - 1));
      from = i + 1;
    end
  end
  start_up();
  foreach (tests[i]) run_test(tests[i]);
  settle(20);
  if (errors == 0) begin
    $display("%0d good and %0d bad blocks in, %0d beats out, %0d reg_clk cycles", good_blocks, bad_blocks, out_beats, reg_cycle);
    $display("BENCH PASS");
  end
  $finish;
end

// watchdog, with 2 ms for the wrap run's 1.5 ms at 8 lanes, and twice that at 4
initial begin
  string name;
  int limit_us;
  limit_us = ($value$plusargs("test=%s", name) && name == "count_wrap") ? 2000 << MIN_WINDOW : 400;
  #(longint'(limit_us) * 1000);
  fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
end
