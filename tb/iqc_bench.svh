// Body of the neston_iqc testbench, shared by every top that instantiates the block
import iqc_reference::*;

// ports
logic         core_clk = 1'b0;
logic         core_rst_n = 1'b1;
logic         reg_clk = 1'b0;
logic         reg_rst_n = 1'b1;
logic         bin_in_valid = 1'b0;
logic         bin_in_start = 1'b0;
logic [319:0] bin_in_data = '0;
wire          bin_out_valid;
wire          bin_out_start;
wire  [351:0] bin_out_data;
logic         csr_req = 1'b0;
logic         csr_we = 1'b0;
logic [15:0]  csr_addr = '0;
logic [31:0]  csr_wdata = '0;
wire          csr_ack;
wire  [31:0]  csr_rdata;
logic         scan_en = 1'b0;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;

// register map
localparam logic [15:0] ADDR_ID = 16'h0000;
localparam logic [15:0] ADDR_PARAM = 16'h0001;
localparam logic [15:0] ADDR_CTRL = 16'h0002;
localparam logic [15:0] ADDR_WINDOW = 16'h0003;
localparam logic [15:0] ADDR_STEP = 16'h0004;
localparam logic [15:0] ADDR_STATUS = 16'h0008;
localparam logic [31:0] ID_VALUE = 32'h4951_4301;

// Estimator lanes of the block under test. A top for another lane count
// defines IQC_LANES before it includes the bench.
`ifdef IQC_LANES
localparam int EST_LANES = `IQC_LANES;
`else
localparam int EST_LANES = 8;
`endif
localparam int MIN_WINDOW = min_window(EST_LANES);
localparam logic [31:0] PARAM_VALUE = {16'h0, 8'(LATENCY), 4'h0, 4'(EST_LANES)};

// run settings
string   test_name = "workload";
int      seed = 1;
real     core_period = 0.714;
real     reg_period = 5.0;
longint  cycle = 0;
longint  reg_cycle = 0;
int      errors = 0;

scoreboard board;
bit      model_on = 1'b0;
bit      reference_asked = 1'b0;

// clocks; reg_clk starts at a phase that follows from the seed
real reg_phase;

initial begin
  void'($value$plusargs("period_ns=%f", core_period));
  forever #(core_period / 2.0) core_clk = ~core_clk;
end

initial begin
  int phase_seed;
  if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
  reg_phase = real'((phase_seed * 7919) % 4999 + 1) / 1000.0;
  #(reg_phase);
  forever #(reg_period / 2.0) reg_clk = ~reg_clk;
end

// failures

task automatic fail(input string message);
  errors++;
  $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  $error("%s", message);
  $finish;
endtask

//------------------------------------------------------------------------
// Input side: framing as the specification defines it
//------------------------------------------------------------------------

bit           tracking = 1'b0;
bit           in_block = 1'b0;
int           beat_count = 0;
longint       block_start = 0;
logic [319:0] block_data [32];
longint       good_starts [$];
int           good_blocks = 0;
int           bad_blocks = 0;

function automatic void block_done(input bit good, input longint t_error);
  if (good) begin
    good_blocks++;
    good_starts.push_back(block_start);
  end else begin
    bad_blocks++;
  end
  if (model_on) begin
    board.block(block_start, good, t_error, block_data);
    if (board.failure != "") begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, board.failure);
      $error("%s", board.failure);
      $finish;
    end
  end
endfunction

always @(posedge core_clk) begin
  if (tracking) begin
    if (in_block) begin
      if (bin_in_valid && bin_in_start) begin
        block_done(1'b0, cycle);
        in_block = 1'b1;
        block_start = cycle;
        block_data[0] = bin_in_data;
        beat_count = 1;
      end else if (!bin_in_valid) begin
        block_done(1'b0, cycle);
        in_block = 1'b0;
      end else begin
        block_data[beat_count] = bin_in_data;
        beat_count++;
        if (beat_count == 32) begin
          block_done(1'b1, cycle);
          in_block = 1'b0;
        end
      end
    end else if (bin_in_valid && bin_in_start) begin
      in_block = 1'b1;
      block_start = cycle;
      block_data[0] = bin_in_data;
      beat_count = 1;
    end
  end
  cycle = cycle + 1;
end

//------------------------------------------------------------------------
// Output side
//------------------------------------------------------------------------

bit     judging = 1'b0;
longint out_starts [$];
longint out_first = -1;
longint out_last = -1;
longint out_beats = 0;

// residual image of corrected blocks against their clean bins
bit            measuring = 1'b0;
block_source   measured [$];
residual_meter meter;
block_source   residual_source;
int            residual_beat = -1;

always @(negedge core_clk) begin
  if (measuring && bin_out_valid === 1'b1) begin
    if (bin_out_start === 1'b1 && measured.size() > 0) begin
      residual_source = measured.pop_front();
      residual_beat = 0;
    end
    if (residual_beat >= 0 && residual_beat < 32) begin
      meter.add(bin_out_data, residual_source.clean, residual_beat);
      residual_beat++;
    end
  end
end

always @(negedge core_clk) begin
  string reason;
  if (judging) begin
    if (bin_out_valid === 1'b1) begin
      if (out_first < 0) out_first = cycle;
      out_last = cycle;
      out_beats++;
      if (bin_out_start === 1'b1) out_starts.push_back(cycle);
    end
    if (model_on) begin
      reason = board.output_cycle(cycle, bin_out_valid, bin_out_start, bin_out_data);
      if (reason != "") fail($sformatf("output differs from every open hypothesis of the reference:%s", reason));
    end
  end
end

//------------------------------------------------------------------------
// Register port: driver and protocol monitor
//------------------------------------------------------------------------

int      request_serial = 0;
int      served_serial = 0;
longint  raise_reg_cycle = 0;
logic [15:0] raise_addr = '0;
bit      reg_judging = 1'b0;
bit      reg_reset_on = 1'b0;
longint  reg_reset_cycle = 0;
bit      core_reset_on = 1'b0;
longint  core_reset_cycle = -1000;
longint  core_release_cycle = -1000;
int      slowest_core_access = 0;

// Sampled on the rising edge, which sees every signal as it was during the
// cycle that ends there.
always @(posedge reg_clk) begin
  if (reg_judging) begin
    if (csr_ack !== 1'b1 && csr_rdata !== 32'h0)
      fail($sformatf("csr_rdata is %08h without csr_ack", csr_rdata));
    if (csr_ack === 1'b1) begin
      if (reg_reset_on && reg_cycle > reg_reset_cycle)
        fail("csr_ack while reg_rst_n is low");
      else if (request_serial == served_serial || raise_reg_cycle >= reg_cycle)
        fail($sformatf("csr_ack without an open request (last request to %04h)", raise_addr));
      else
        served_serial = request_serial;
    end
    if ($isunknown(csr_ack)) fail("csr_ack is unknown");
  end
  if (reg_rst_n === 1'b0) served_serial = request_serial;
  reg_cycle = reg_cycle + 1;
end

function automatic bit core_address(input logic [15:0] addr);
  return addr == ADDR_STATUS || (addr >= 16'h0100 && addr < 16'h0200) || (addr >= 16'h0400 && addr < 16'h0800);
endfunction

config_t registers = CONFIG_DEFAULT;

function automatic config_t written_config(input config_t now, input logic [15:0] addr, input logic [31:0] data);
  config_t next = now;
  if (addr == ADDR_CTRL) begin
    next.enable = data[0];
    next.freeze = data[1];
  end else if (addr == ADDR_WINDOW) begin
    next.window = (int'(data[3:0]) < MIN_WINDOW) ? 4'(MIN_WINDOW) : data[3:0];
    if (next.window == 4'(MIN_WINDOW) && next.step == 0) next.step = 1;
  end else if (addr == ADDR_STEP) begin
    next.step = data[3:0];
    if (next.window == 4'(MIN_WINDOW) && next.step == 0) next.step = 1;
  end
  return next;
endfunction

typedef struct {
  logic [31:0] data;
  longint      requested;
  longint      acknowledged;
  longint      reg_wait;
  bit          abandoned;
  bit          reset_seen;
  longint      reset_at;
} access_t;

int keep_request = 0;
bit csr_busy = 1'b0;

// Requests go to one driver process, so that its body exists once
bit          access_write;
logic [15:0] access_addr;
logic [31:0] access_data;
bit          access_now;
access_t     access_result;
int          access_asked = 0;
int          access_done = 0;

task automatic csr_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output access_t result,
                          input bit now = 1'b0);
  int ticket;
  if (csr_busy || access_asked != access_done) fail("two register accesses at once in the testbench");
  csr_busy = 1'b1;
  access_write = write;
  access_addr = addr;
  access_data = data;
  access_now = now;
  access_asked++;
  ticket = access_asked;
  wait (access_done == ticket);
  result = access_result;
  csr_busy = 1'b0;
endtask

// One transfer. The request is raised on a falling edge and held until
// csr_ack is seen; it drops (or the next request follows) one cycle later,
// as a requester clocked on reg_clk would do.
initial begin : csr_driver
  forever begin
    config_t next;
    bit is_config;
    int version;
    longint raised;
    longint waited;
    longint core_reset_before;
    access_t result;

    wait (access_asked != access_done);
    next = written_config(registers, access_addr, access_data);
    is_config = access_write && (access_addr == ADDR_CTRL || access_addr == ADDR_WINDOW || access_addr == ADDR_STEP);
    version = -1;
    waited = 0;
    core_reset_before = core_reset_cycle;
    result.abandoned = 1'b0;
    result.reset_seen = 1'b0;
    result.reset_at = 0;
    result.data = '0;
    result.requested = cycle;
    result.acknowledged = cycle;
    result.reg_wait = 0;
    if (!access_now) @(negedge reg_clk);
    while (reg_reset_on) @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = access_write;
    csr_addr = access_addr;
    csr_wdata = access_write ? access_data : $urandom;
    request_serial++;
    raise_reg_cycle = reg_cycle;
    raise_addr = access_addr;
    raised = reg_cycle;
    result.requested = cycle;
    if (is_config) begin
      registers = next;
      if (model_on) version = board.config_requested(next, cycle);
    end

    forever begin
      @(negedge reg_clk);
      if (reg_rst_n === 1'b0) begin
        result.abandoned = 1'b1;
        csr_req = 1'b0;
        break;
      end
      if (csr_ack === 1'b1) break;
      waited++;
      if (waited > 400) fail($sformatf("no csr_ack for an access to %04h after 400 reg_clk cycles", access_addr));
    end

    if (!result.abandoned) begin
      result.data = csr_rdata;
      result.acknowledged = cycle;
      result.reg_wait = reg_cycle - raised;
      if (core_reset_cycle != core_reset_before || core_reset_on) begin
        result.reset_seen = 1'b1;
        result.reset_at = core_reset_cycle;
      end
      if (is_config && model_on) board.config_acknowledged(version, cycle);
      if (access_write && access_addr == ADDR_STATUS && access_data[0] && model_on)
        board.status_cleared(result.requested, cycle);

      // timing of the acknowledge
      if (!core_address(access_addr)) begin
        if (result.reg_wait != 1)
          fail($sformatf("%04h acknowledged in cycle %0d of its request; the register side answers in the second",
                         access_addr, result.reg_wait + 1));
      end else if (!result.reset_seen && core_release_cycle + 200 < result.requested) begin
        if (result.reg_wait > slowest_core_access) slowest_core_access = int'(result.reg_wait);
        if (result.reg_wait > 30) fail($sformatf("access to %04h took %0d reg_clk cycles", access_addr, result.reg_wait));
      end

      if (keep_request > 0) begin
        keep_request--;
      end else begin
        @(negedge reg_clk);
        csr_req = 1'b0;
        csr_we = $urandom;
        csr_addr = $urandom;
        csr_wdata = $urandom;
      end
    end
    access_result = result;
    access_done++;
  end
end

task automatic csr_write(input logic [15:0] addr, input logic [31:0] data);
  access_t result;
  csr_access(1'b1, addr, data, result);
endtask

task automatic csr_read(input logic [15:0] addr, output logic [31:0] data);
  access_t result;
  csr_access(1'b0, addr, '0, result);
  data = result.data;
endtask

task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
  logic [31:0] data;
  csr_read(addr, data);
  if (data !== expected) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, data, expected));
endtask

task automatic write_config(input config_t cfg);
  csr_write(ADDR_WINDOW, 32'(cfg.window));
  csr_write(ADDR_STEP, 32'(cfg.step));
  csr_write(ADDR_CTRL, {30'b0, cfg.freeze, cfg.enable});
endtask

// Reads checked against the reference, with the transfer's window
task automatic check_coef(input int slot, input int unit, output logic [31:0] value);
  access_t result;
  string reason;
  csr_access(1'b0, 16'h0100 + 16'(8 * slot + unit), '0, result);
  value = result.data;
  if (result.abandoned) return;
  reason = board.coef_read(slot, unit, result.data, read_low(result), result.acknowledged);
  if (reason != "") fail(reason);
endtask

task automatic check_accum(input int slot, input int unit, input int field, input bit exact = 1'b0,
                           input bit now = 1'b0);
  access_t result;
  string reason;
  csr_access(1'b0, 16'h0400 + 16'(32 * slot + 4 * unit + field), '0, result, now);
  if (result.abandoned) return;
  reason = board.acc_read(slot, unit, field, result.data, read_low(result), result.acknowledged, exact);
  if (reason != "") fail(reason);
endtask

task automatic check_status();
  access_t result;
  read_status(result);
endtask

// STATUS[7:2] must be zero, and the reference judges frame_error together
// with the bad block count in [15:8] and the update count in [31:16]
task automatic read_status(output access_t result, input bit now = 1'b0);
  string reason;
  csr_access(1'b0, ADDR_STATUS, '0, result, now);
  if (result.abandoned) return;
  if (result.data[7:2] !== 6'h0 || result.data[1] !== 1'b1)
    fail($sformatf("STATUS read %08h; core_ready must be 1 whenever the core answers", result.data));
  reason = board.status_read(result.data[0], int'(result.data[15:8]), int'(result.data[31:16]), read_low(result),
                             result.acknowledged);
  if (reason != "") fail(reason);
endtask

// A read whose transfer met a core reset must return data read after it,
// unless the core had already answered when the reset came.
function automatic longint read_low(input access_t result);
  longint late = result.acknowledged - longint'(4.0 * reg_period / core_period) - RESET_SLIP;
  if (result.reset_seen && result.reset_at < late) return result.reset_at + RESET_SLIP + 1;
  return result.requested;
endfunction

//------------------------------------------------------------------------
// Resets
//------------------------------------------------------------------------

task automatic core_reset(input int length);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  core_reset_on = 1'b1;
  core_reset_cycle = cycle;
  tracking = 1'b0;
  in_block = 1'b0;
  if (model_on) board.core_reset_begin(cycle);
  repeat (length) @(negedge core_clk);
  core_rst_n = 1'b1;
  core_reset_on = 1'b0;
  core_release_cycle = cycle;
  tracking = 1'b1;
  if (model_on) board.core_reset_end(cycle);
endtask

task automatic reg_reset(input int length);
  longint began;
  @(negedge reg_clk);
  reg_rst_n = 1'b0;
  reg_reset_on = 1'b1;
  reg_reset_cycle = reg_cycle;
  began = cycle;
  registers = CONFIG_DEFAULT;
  if (model_on) board.register_reset_begin(cycle);
  repeat (length) @(negedge reg_clk);
  reg_rst_n = 1'b1;
  reg_reset_on = 1'b0;
  if (model_on) board.register_reset_end(began, cycle);
endtask

// Both resets from a scrambled start: random inputs with the resets high,
// then both resets at their minimum lengths, overlapping, inputs still
// random. The register inputs go quiet when reg_rst_n rises.
task automatic start_up();
  bit running = 1'b1;
  fork
    begin
      while (running) begin
        @(negedge core_clk);
        bin_in_valid = $urandom;
        bin_in_start = $urandom;
        bin_in_data = {10{$urandom}};
      end
    end
    begin
      repeat (64) @(negedge core_clk);
      core_reset(32);
      running = 1'b0;
    end
    begin
      repeat (10) begin
        @(negedge reg_clk);
        csr_req = $urandom;
        csr_we = $urandom;
        csr_addr = $urandom;
        csr_wdata = $urandom;
      end
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_reset_on = 1'b1;
      reg_reset_cycle = reg_cycle;
      repeat (4) begin
        @(negedge reg_clk);
        csr_req = $urandom;
        csr_addr = $urandom;
      end
      reg_rst_n = 1'b1;
      reg_reset_on = 1'b0;
      csr_req = 1'b0;
      served_serial = request_serial;
      reg_judging = 1'b1;
    end
  join
  @(negedge core_clk);
  bin_in_valid = 1'b0;
  bin_in_start = 1'b0;
  bin_in_data = '0;
  judging = 1'b1;
endtask

//------------------------------------------------------------------------
// Stimulus
//------------------------------------------------------------------------

// Stimulus blocks come from block_source, with a flat image b in units
// of 1/1024.
int           image_i = 51;
int           image_q = 31;
int           amplitude = 300;
int           mirror_amplitude = -1;
block_source  source;
longint       last_block_start = 0;

task automatic make_block();
  source = new();
  source.make(image_i, image_q, amplitude, mirror_amplitude);
endtask

// Idle cycles carry the two cases that the framing ignores outside a
// block: valid without start, and start without valid.
task automatic idle(input int cycles);
  repeat (cycles) begin
    int pick = int'($urandom_range(7));
    @(negedge core_clk);
    bin_in_valid = (pick == 1);
    bin_in_start = (pick == 2);
    bin_in_data = (pick != 0) ? {10{$urandom}} : '0;
  end
endtask

// Drives the block made last. cut_at > 0 drops valid at that beat, and tail keeps
// the later beats valid without start; restart_at > 0 ends the block there
// so that the caller's next block starts early.

task automatic send_block(input int cut_at = 0, input int restart_at = 0, input bit tail = 1'b0);
  for (int beat = 0; beat < 32; beat++) begin
    @(negedge core_clk);
    if (beat == 0) last_block_start = cycle;
    if (cut_at > 0 && beat == cut_at) begin
      bin_in_valid = 1'b0;
      bin_in_start = $urandom;
      bin_in_data = source.beats[beat];
      if (!tail) return;
    end else if (restart_at > 0 && beat == restart_at) begin
      return;
    end else begin
      bin_in_valid = 1'b1;
      bin_in_start = (beat == 0) && !(cut_at > 0 && beat > cut_at);
      bin_in_data = source.beats[beat];
    end
  end
  if (measuring && cut_at == 0 && restart_at == 0) measured.push_back(source);
endtask

// Background traffic: blocks back to back with a gap now and then
bit traffic_on = 1'b0;
bit traffic_running = 1'b0;
int traffic_gap = 4;

task automatic traffic();
  traffic_running = 1'b1;
  while (traffic_on) begin
    make_block();
    send_block();
    if (traffic_gap > 0 && $urandom_range(7) == 0) idle(1 + int'($urandom_range(traffic_gap - 1)));
  end
  idle(1);
  traffic_running = 1'b0;
endtask

task automatic start_traffic(input int gap);
  traffic_gap = gap;
  traffic_on = 1'b1;
  fork
    traffic();
  join_none
  #1;
endtask

task automatic stop_traffic();
  traffic_on = 1'b0;
  while (traffic_running) @(negedge core_clk);
endtask

task automatic settle(input int cycles = 120);
  repeat (cycles) @(negedge core_clk);
endtask

// Waits for the core: a STATUS read is only answered once it is ready
task automatic wait_ready();
  logic [31:0] data;
  csr_read(ADDR_STATUS, data);
  if (data[1] !== 1'b1) fail($sformatf("STATUS %08h after reset: core_ready is not set", data));
endtask

//------------------------------------------------------------------------
// Vector scenarios
//------------------------------------------------------------------------

localparam int VECTOR_DEPTH = 16384;
logic [327:0] stim [VECTOR_DEPTH];
logic [359:0] expect_out [VECTOR_DEPTH];
logic [83:0]  commands [4096];
logic [353:0] captured [VECTOR_DEPTH];
bit           vector_on = 1'b0;
longint       vector_base = 0;
longint       vector_cycles = 0;
int           vector_mismatches = 0;
int           vector_reads = 0;
bit           commands_done = 1'b0;

function automatic bit file_exists(input string name);
  int handle = $fopen(name, "r");
  if (handle == 0) return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

// Variables in always blocks are static, so they are assigned, never
// initialized in their declaration.
always @(negedge core_clk) begin
  int           index;
  logic [359:0] want;
  logic [353:0] got;
  if (vector_on && cycle >= vector_base && cycle < vector_base + vector_cycles + LATENCY) begin
    index = int'(cycle - vector_base);
    want = expect_out[index];
    got = {bin_out_start, bin_out_valid, bin_out_data};
    captured[index] = got;
    if (got !== want[353:0]) begin
      vector_mismatches++;
      fail_vector(index, want, got);
    end
  end
end

task automatic fail_vector(input int index, input logic [359:0] want, input logic [353:0] got);
  string text = describe_beat(want[351:0], want[353], want[352], got[351:0], got[353], got[352]);
  $display("BENCH FAIL: cycle %0d (vector line %0d):%s", cycle, index, text);
  if (vector_mismatches >= 4) fail("output differs from the vectors");
endtask

task automatic run_commands(input int count);
  for (int i = 0; i < count; i++) begin
    longint at = longint'(commands[i][83:52]);
    logic [3:0] op = commands[i][51:48];
    logic [15:0] addr = commands[i][47:32];
    logic [31:0] data = commands[i][31:0];
    if (op == 0) break;
    if (at == 0) continue;
    while (cycle < vector_base + at) @(negedge core_clk);
    if (op == 1) csr_write(addr, data);
    else if (op == 2) begin
      access_t result;
      csr_access(1'b0, addr, '0, result);
      vector_reads++;
      check_vector_value(addr, result, data, $sformatf("at line cycle %0d", at));
      if (reference_asked) check_vector_read(addr, result.data);
    end
  end
  commands_done = 1'b1;
endtask

// The vectors predate the bad block count in STATUS[15:8] and the update
// count in [31:16]. They give bits [7:0], and the reference judges both
// counts.
task automatic check_vector_value(input logic [15:0] addr, input access_t result, input logic [31:0] expected,
                                  input string where);
  string reason;
  bit status = (addr == ADDR_STATUS);
  if (status ? result.data[7:0] !== expected[7:0] : result.data !== expected)
    fail($sformatf("vector read of %04h %s gave %08h, expected %08h", addr, where, result.data, expected));
  if (!status) return;
  reason = board.count_read(int'(result.data[15:8]), int'(result.data[31:16]), read_low(result), result.acknowledged);
  if (reason != "") fail($sformatf("vector read of %04h %s: %s", addr, where, reason));
endtask

// The workload, traffic and readback vectors of a part with fewer lanes are
// in a folder of their own. The lane scenarios serve every part.
function automatic string vector_folder(input string name);
  if (EST_LANES == 8 || name.substr(0, 4) == "lanes") return "tests/cases/vectors/";
  return $sformatf("tests/cases/vectors_l%0d/", EST_LANES);
endfunction

// A vector run that reads STATUS needs the reference for the counts
function automatic bit vectors_read_status(input string name);
  string file = {vector_folder(name), name, ".cmd"};
  bit found = 1'b0;
  if (!file_exists(file)) return 1'b0;
  /*verilator unroll_disable*/
  foreach (commands[i]) commands[i] = '1;
  $readmemh(file, commands);
  /*verilator unroll_disable*/
  foreach (commands[i])
    if (commands[i] !== '1 && commands[i][51:48] == 2 && commands[i][47:32] == ADDR_STATUS) found = 1'b1;
  return found;
endfunction

// With +reference the bench's own reference follows the vectors too, and
// judges their reads, which shows where it and the vectors part.
task automatic check_vector_read(input logic [15:0] addr, input logic [31:0] value);
  string reason = "";
  if (addr >= 16'h0100 && addr < 16'h0200)
    reason = board.coef_read(int'(addr[7:3]), int'(addr[2:0]), value, cycle - 100, cycle);
  else if (addr >= 16'h0400 && addr < 16'h0800)
    reason = board.acc_read(int'(addr[9:5]), int'(addr[4:2]), int'(addr[1:0]), value, cycle - 100, cycle);
  if (reason != "") fail({"reference: ", reason});
endtask

task automatic run_vectors(input string name, input bit figures);
  string base = {vector_folder(name), name};
  int count = 0;
  longint length = -1;
  int first_window = 4;
  bit enabled_at_start = 1'b0;

  /*verilator unroll_disable*/
  foreach (stim[i]) stim[i] = '1;
  /*verilator unroll_disable*/
  foreach (expect_out[i]) expect_out[i] = '1;
  /*verilator unroll_disable*/
  foreach (commands[i]) commands[i] = '1;
  if (!file_exists({base, ".stim"}) || !file_exists({base, ".expect"}) || !file_exists({base, ".cmd"}))
    fail($sformatf("vector files %s.stim, .expect and .cmd are not all there", base));
  $readmemh({base, ".stim"}, stim);
  $readmemh({base, ".expect"}, expect_out);
  $readmemh({base, ".cmd"}, commands);

  while (count < 4096 && commands[count] !== '1) begin
    if (commands[count][51:48] == 0) length = longint'(commands[count][31:0]);
    count++;
  end
  if (length <= 0) fail($sformatf("%s.cmd has no end marker", base));
  if (length + LATENCY >= VECTOR_DEPTH) fail($sformatf("%s has %0d cycles, more than the bench holds", base, length));
  for (longint i = 0; i < length; i++)
    if (stim[i][327:322] !== 6'b0) fail($sformatf("%s.stim is shorter than %0d lines or malformed at line %0d", base, length, i));
  if (stim[length] !== '1) fail($sformatf("%s.stim is longer than %0d lines", base, length));
  for (longint i = 0; i < length + LATENCY; i++)
    if (expect_out[i][359:354] !== 6'b0) fail($sformatf("%s.expect is shorter than %0d lines or malformed at line %0d", base, length + LATENCY, i));
  if (expect_out[length + LATENCY] !== '1) fail($sformatf("%s.expect is longer than %0d lines", base, length + LATENCY));

  // configuration before cycle 0
  for (int i = 0; i < count; i++) begin
    if (commands[i][83:52] == 0 && commands[i][51:48] == 1) begin
      csr_write(commands[i][47:32], commands[i][31:0]);
      if (commands[i][47:32] == ADDR_WINDOW) first_window = int'(commands[i][3:0]);
      if (commands[i][47:32] == ADDR_CTRL) enabled_at_start = commands[i][0];
    end
  end
  wait_ready();
  for (int i = 0; i < count; i++) begin
    if (commands[i][83:52] == 0 && commands[i][51:48] == 2) begin
      access_t result;
      csr_access(1'b0, commands[i][47:32], '0, result);
      vector_reads++;
      check_vector_value(commands[i][47:32], result, commands[i][31:0], "before cycle 0");
    end
  end
  settle(200);

  // stimulus, outputs and register operations
  vector_base = cycle + 1;
  vector_cycles = length;
  good_blocks = 0;
  bad_blocks = 0;
  good_starts.delete();
  out_starts.delete();
  out_first = -1;
  out_beats = 0;
  vector_on = 1'b1;
  commands_done = 1'b0;
  @(negedge core_clk);
  fork
    run_commands(count);
  join_none
  for (longint i = 0; i < length; i++) begin
    bin_in_start = stim[i][321];
    bin_in_valid = stim[i][320];
    bin_in_data = stim[i][319:0];
    @(negedge core_clk);
  end
  bin_in_valid = 1'b0;
  bin_in_start = 1'b0;
  bin_in_data = '0;
  while (cycle < vector_base + length + LATENCY) @(negedge core_clk);
  while (!commands_done) @(negedge core_clk);
  vector_on = 1'b0;
  $display("vectors %s: %0d cycles, %0d good and %0d bad blocks in, %0d blocks out, %0d reads checked",
           name, length, good_blocks, bad_blocks, out_starts.size(), vector_reads);

  report_latency();
  if (figures) begin
    report_throughput();
    report_update_delay(first_window, enabled_at_start);
  end
endtask

// Latency from each good block's beat 0 in to its beat 0 out
task automatic report_latency();
  int smallest = 1 << 30;
  int largest = -1;
  if (out_starts.size() != good_starts.size())
    fail($sformatf("%0d good blocks went in and %0d came out", good_starts.size(), out_starts.size()));
  foreach (out_starts[i]) begin
    int latency = int'(out_starts[i] - good_starts[i]);
    if (latency < smallest) smallest = latency;
    if (latency > largest) largest = latency;
  end
  if (largest < 0) fail("no block came out, so the latency cannot be measured");
  $display("FIGURE latency_cycles %0d", largest);
  if (smallest != largest) fail($sformatf("latency varies from %0d to %0d cycles", smallest, largest));
endtask

// Bins out per cycle from the first to the last valid output beat
task automatic report_throughput();
  real rate;
  if (out_first < 0) fail("no output beat, so the throughput cannot be measured");
  rate = 16.0 * real'(out_beats) / real'(out_last - out_first + 1);
  $display("FIGURE bins_per_cycle %0.3f", rate);
endtask

// Coefficients are zero after the reset, so a block corrected with them
// leaves every bin as it came in. The first window closes with good block
// 2^n - 1, and the first output block that differs from its own input is
// the first one corrected with that window's update.
task automatic report_update_delay(input int window, input bit enabled);
  int closing = (1 << window) - 1;
  int first_changed = -1;
  if (!enabled) fail("the workload does not enable the correction at cycle 0, so the update delay cannot be measured");
  if (bad_blocks != 0) fail("the workload has bad blocks, so the update delay cannot be measured");
  foreach (out_starts[j]) begin
    if (first_changed < 0) begin
      int out_index = int'(out_starts[j] - vector_base);
      int in_index = int'(good_starts[j] - vector_base);
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 32; beat++)
        if (captured[out_index + beat][351:0] !== extend_beat(stim[in_index + beat][319:0])) first_changed = j;
    end
  end
  if (first_changed < 0) fail("no output block differs from its input, so the update delay cannot be measured");
  if (first_changed <= closing) fail($sformatf("block %0d is changed before the first window closes with block %0d", first_changed, closing));
  $display("FIGURE update_blocks %0d", first_changed - closing);
endtask
