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
    configure(make_config(1, 0, i % 3, 1 + i % 2));
    good_blocks_in(1 << (i % 3));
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
  for (int window = 0; window < 2; window++) begin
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
  expect_read(ADDR_PARAM, 32'h0000_3008, "PARAM");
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
  expect_read(ADDR_PARAM, 32'h0000_3008, "PARAM after a write");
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
  csr_write(ADDR_WINDOW, 32'h1);
  csr_write(ADDR_STEP, 32'h0);
  csr_write(ADDR_WINDOW, 32'h0);
  expect_read(ADDR_STEP, 32'h1, "STEP after WINDOW 0 with STEP 0");

  // readback straight after the reset: all zero
  read_all_coef();
  for (int i = 0; i < 64; i++) check_accum(int'($urandom_range(31)), int'($urandom_range(7)), int'($urandom_range(3)));

  // requests back to back, each raised in the cycle after the last acknowledge
  keep_request = 7;
  expect_read(ADDR_ID, ID_VALUE, "ID back to back");
  expect_read(ADDR_PARAM, 32'h0000_3008, "PARAM back to back");
  check_status();
  check_coef(3, 4, value);
  csr_write(ADDR_CTRL, 32'h0);
  check_accum(9, 2, 1);
  expect_read(16'h0010, 32'h0, "unmapped back to back");
  expect_read(ADDR_WINDOW, 32'h0, "WINDOW back to back");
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
  $display("slowest core access: %0d reg_clk cycles", slowest_core_access);
endtask

//------------------------------------------------------------------------
// config: each change at every phase of a block and of an update
//------------------------------------------------------------------------

task automatic test_config();
  config_t cfg = make_config(1, 0, 0, 1);
  int windows [3] = '{0, 1, 2};
  int step_values [3] = '{1, 2, 3};
  logic [31:0] value;

  wait_ready();
  configure(cfg);
  start_traffic(0);
  repeat (10 * 32) @(negedge core_clk);

  // With one-block windows an update spans two blocks, so 64 phases cover
  // both. The write is raised on the first reg_clk edge after the phase.
  // One write changes enable and freeze together, which shows a block that
  // takes the two at different times.
  for (int phase = 0; phase < 64; phase++) begin
    for (int field = 0; field < 5; field++) begin
      longint target;
      longint seen = last_block_start;
      while (last_block_start == seen) @(negedge core_clk);
      target = last_block_start + phase;
      while (cycle < target) @(negedge core_clk);
      case (field)
        0: cfg.enable = !cfg.enable;
        1: cfg.freeze = !cfg.freeze;
        2: cfg.window = 4'(windows[(phase + int'(cfg.window) + 1) % 3]);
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
  config_t cfg = make_config(1, 0, 0, 1);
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
  for (int offset = -40; offset < 48; offset++) begin
    cfg.window = 4'((offset + 40) % 2);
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
        if (offset > 0) repeat (offset) @(negedge core_clk);
        core_reset(offset < 0 ? 32 - offset / 2 : 32);
      end
    join
    repeat (READY_MAX + CONFIG_SETTLE + 3 * 32) @(negedge core_clk);
  end

  // register reset in each reg_clk cycle of a configuration transfer
  for (int offset = 0; offset < 12; offset++) begin
    cfg.enable = 1'b1;
    cfg.window = 4'(offset % 2);
    write_config(cfg);
    repeat (CONFIG_SETTLE) @(negedge core_clk);
    fork
      csr_write(ADDR_WINDOW, 32'(1 - offset % 2));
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
  config_t cfg = make_config(1, 0, 0, 1);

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

localparam int LATE_READ_AT = 340;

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
  frames_used++;
  while (cycle < start) @(negedge core_clk);
  core_reset(32);
  fork
    begin
      while (cycle < start + LATE_READ_AT - lead) @(negedge core_clk);
      source = case_source;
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

// Mean and rms of the coefficient error e = b + w over all 512
// coefficients, in coefficient LSBs, from a readback of every COEF word
task automatic coefficient_error(output real mean_error, output real rms_error);
  real sum_i = 0.0;
  real sum_q = 0.0;
  real squares = 0.0;
  real target_i = real'(image_i) / 8.0;
  real target_q = real'(image_q) / 8.0;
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
      end
    end
  end
  mean_error = $sqrt((sum_i / 512.0) ** 2 + (sum_q / 512.0) ** 2);
  rms_error = $sqrt(squares / 512.0);
endtask

task automatic test_converge();
  real image_before;
  real image_after;
  real mean_error;
  real rms_error;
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
  coefficient_error(mean_error, rms_error);
  $display("flat image of %0.1f LSB at (n, s) = (5, 1): %0.1f dB before; after %0d windows mean error %0.2f LSB, rms %0.2f LSB",
           image_lsb, image_before, windows, mean_error, rms_error);
  if (image_before < -30.0) fail($sformatf("the image before correction is only %0.1f dB; the measurement is not sensitive", image_before));
  if (mean_error > image_lsb / 4.0)
    fail($sformatf("mean coefficient error %0.2f LSB after %0d windows, against an image of %0.1f LSB", mean_error, windows, image_lsb));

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

  // one-block windows over amplitudes from 1 to full scale, so that the
  // pair powers put their leading one at every bit
  configure(make_config(1, 0, 0, 1));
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
endtask

//------------------------------------------------------------------------
// run selection
//------------------------------------------------------------------------

function automatic bit vector_test(input string name);
  return name == "workload" || name == "traffic" || name == "readback" || name == "lanes4" || name == "lanes1"
         || name == "lanes2";
endfunction

initial begin
  string name;
  if ($value$plusargs("test=%s", name)) test_name = name;
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  board = new();
  model_on = !vector_test(test_name) || $test$plusargs("reference");
  $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
  start_up();
  case (test_name)
    "workload": run_vectors(test_name, 1'b1);
    "traffic", "readback", "lanes4", "lanes2", "lanes1": run_vectors(test_name, 1'b0);
    "framing": test_framing();
    "csr": test_csr();
    "config": test_config();
    "resets": test_resets();
    "reset_reads": test_reset_reads();
    "late_reads": test_late_reads();
    "converge": test_converge();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
  settle(20);
  if (errors == 0) begin
    $display("%0d good and %0d bad blocks in, %0d beats out, %0d reg_clk cycles", good_blocks, bad_blocks, out_beats, reg_cycle);
    $display("BENCH PASS");
  end
  $finish;
end

// watchdog
initial begin
  #400000;
  fail("watchdog: the run did not finish in 400 us");
end
