`timescale 1ns/1ps

// Convergence run of neston_iqc on a stimulus file, with the coefficients in use written out
module converge_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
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

  // The four-lane part has a top of its own, named by CONVERGE_TOP
`ifndef CONVERGE_TOP
`define CONVERGE_TOP neston_iqc
`endif
  `CONVERGE_TOP dut (.*);

  localparam logic [15:0] ADDR_PARAM = 16'h0001;
  localparam logic [15:0] ADDR_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_WINDOW = 16'h0003;
  localparam logic [15:0] ADDR_STEP = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam int LATENCY = 48;
  localparam int BEAT_BYTES = 40;

  // run settings
  string  stimulus_path;
  string  dump_path;
  int     window = -1;
  int     step = -1;
  int     stored_step = -1;
  int     step_first = -1;
  int     lanes = -1;
  longint blocks = 0;
  longint cycle = 0;

  always #0.357 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic stop(input string message);
    $display("CONVERGE FAIL: cycle %0d: %s", cycle, message);
    $fatal(1, "%s", message);
  endtask

  // register port: request held from a falling edge until the acknowledge
  task automatic csr_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) stop($sformatf("no csr_ack for %04h", addr));
    end while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
    csr_we = 1'b0;
  endtask

  // Coefficients in use
  // The correction reads one slot a cycle and the store's output register
  // holds the word two cycles later. Every block's 32 words are collected,
  // and the set is written out whenever it differs from the block before.
  logic [255:0] words [32];
  logic [255:0] last_words [32];
  bit           read_valid [2];
  logic [4:0]   read_slot [2];
  int           next_slot = 0;
  longint       read_blocks = 0;
  longint       sets_written = 0;
  int           dump;

  always @(negedge core_clk) begin
    bit changed;
    if (read_valid[1]) begin
      if (read_slot[1] != 5'(next_slot))
        stop($sformatf("coefficient read of slot %0d where slot %0d was due", read_slot[1], next_slot));
      words[read_slot[1]] = dut.coef_rd_data;
      next_slot = (next_slot + 1) % 32;
      if (read_slot[1] == 5'd31) begin
        changed = (read_blocks == 0);
        for (int slot = 0; slot < 32; slot++) changed |= (words[slot] !== last_words[slot]);
        if (changed) begin
          $fwrite(dump, "%0d ", read_blocks);
          for (int slot = 0; slot < 32; slot++) begin
            $fwrite(dump, "%h", words[slot]);
            last_words[slot] = words[slot];
          end
          $fwrite(dump, "\n");
          sets_written++;
        end
        read_blocks++;
      end
    end
    read_valid[1] = read_valid[0];
    read_slot[1] = read_slot[0];
    read_valid[0] = dut.coef_rd_en;
    read_slot[0] = dut.coef_rd_slot;
  end

  // output blocks
  longint out_blocks = 0;

  always @(negedge core_clk) begin
    if (bin_out_valid === 1'b1 && bin_out_start === 1'b1) out_blocks++;
  end

  // run
  initial begin
    logic [31:0]  value;
    logic [319:0] beat;
    int           stimulus;
    int           got;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stop("no +stimulus=FILE");
    if (!$value$plusargs("dump=%s", dump_path)) stop("no +dump=FILE");
    if (!$value$plusargs("window=%d", window)) stop("no +window=N");
    if (!$value$plusargs("step=%d", step)) stop("no +step=S");
    if (!$value$plusargs("blocks=%d", blocks)) stop("no +blocks=B");
    if (!$value$plusargs("stored_step=%d", stored_step)) stop("no +stored_step=S");
    if (!$value$plusargs("step_first=%d", step_first)) stop("no +step_first=0|1");
    if (!$value$plusargs("lanes=%d", lanes)) stop("no +lanes=L");
    stimulus = $fopen(stimulus_path, "rb");
    if (stimulus == 0) stop($sformatf("cannot open %s", stimulus_path));
    dump = $fopen(dump_path, "w");
    if (dump == 0) stop($sformatf("cannot write %s", dump_path));
    $display("converge: (n, s) = (%0d, %0d) at %0d lanes, %0d blocks from %s", window, step, lanes, blocks,
             stimulus_path);

    // both resets, then the settings
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    // With step_first the step is written before the window and again
    // after it, so a step of 0 meets both of the register's clamps.
    if (step_first != 0) begin
      csr_access(1'b1, ADDR_STEP, 32'(step), value);
      csr_access(1'b1, ADDR_WINDOW, 32'(window), value);
      csr_access(1'b0, ADDR_STEP, 32'h0, value);
      if (value != 32'(stored_step)) stop($sformatf("STEP reads %0d after the WINDOW write", value));
    end else begin
      csr_access(1'b1, ADDR_WINDOW, 32'(window), value);
    end
    csr_access(1'b1, ADDR_STEP, 32'(step), value);
    csr_access(1'b1, ADDR_CTRL, 32'h1, value);
    csr_access(1'b0, ADDR_PARAM, 32'h0, value);
    if (value[3:0] != 4'(lanes)) stop($sformatf("PARAM reads %0d lanes", value[3:0]));
    csr_access(1'b0, ADDR_WINDOW, 32'h0, value);
    if (value != 32'(window)) stop($sformatf("WINDOW reads %0d", value));
    csr_access(1'b0, ADDR_STEP, 32'h0, value);
    if (value != 32'(stored_step)) stop($sformatf("STEP reads %0d", value));
    csr_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[1] !== 1'b1) stop($sformatf("STATUS %08h: the core is not ready", value));

    // The core has a setting within 150 cycles of its write, so the first
    // block waits for twice that.
    repeat (300) @(negedge core_clk);

    // blocks back to back
    for (longint block = 0; block < blocks; block++) begin
      for (int index = 0; index < 32; index++) begin
        got = $fread(beat, stimulus);
        if (got != BEAT_BYTES) stop($sformatf("%s ends in block %0d", stimulus_path, block));
        @(negedge core_clk);
        bin_in_valid = 1'b1;
        bin_in_start = (index == 0);
        bin_in_data = beat;
      end
    end
    @(negedge core_clk);
    bin_in_valid = 1'b0;
    bin_in_start = 1'b0;
    bin_in_data = '0;
    repeat (LATENCY + 40) @(negedge core_clk);

    if ($fgetc(stimulus) != -1) stop($sformatf("%s holds more than %0d blocks", stimulus_path, blocks));
    $fclose(stimulus);
    $fwrite(dump, "end %0d %0d\n", read_blocks, sets_written);
    $fclose(dump);
    if (read_blocks != blocks) stop($sformatf("%0d blocks in, %0d read coefficients", blocks, read_blocks));
    if (out_blocks != blocks) stop($sformatf("%0d blocks in, %0d out", blocks, out_blocks));
    $display("CONVERGE DONE blocks %0d sets %0d cycles %0d", read_blocks, sets_written, cycle);
    $finish;
  end

endmodule
