// Both resets at their minimum length on the routed netlist, from an unknown state.
// Once both resets are over, a STATUS read must return 0x00000002 with no
// unknown bit: core ready, no framing error, and an update count of 0.
`timescale 1ns/1ps

`ifndef BLOCK_TOP
`define BLOCK_TOP neston_iqc
`endif

module reset4_tb;

    localparam realtime CORE_PERIOD  = 0.714;
    localparam realtime REG_PERIOD   = 5.0;
    localparam int      CORE_RESET   = 32;
    localparam int      REG_RESET    = 4;
    localparam int      CHECK_CYCLES = 200;

    localparam int      READ_LIMIT   = 100;
    localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0002;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic csr_req = 1'b0;

    wire         bin_out_valid;
    wire         bin_out_start;
    wire [351:0] bin_out_data;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire [15:0]  scan_out;

    `BLOCK_TOP dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .bin_in_valid  (1'b0),
        .bin_in_start  (1'b0),
        .bin_in_data   (320'd0),
        .bin_out_valid (bin_out_valid),
        .bin_out_start (bin_out_start),
        .bin_out_data  (bin_out_data),
        .csr_req       (csr_req),
        .csr_we        (1'b0),
        .csr_addr      (16'h0008),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    int  core_samples, reg_samples;
    int  faults;
    bit  core_done, reg_done, read_done;
    logic [31:0] status;

    task automatic fault(input string text);
        if (faults < 10) $display("%t: %s", $realtime, text);
        faults++;
    endtask

    // Start
    initial begin
        $timeformat(-9, 3, " ns", 10);
        #(CORE_PERIOD / 4);
        $display("at the start: bin_out_valid %b, bin_out_start %b, csr_ack %b, %0d unknown bits of bin_out_data, %0d of csr_rdata",
                 bin_out_valid, bin_out_start, csr_ack, $countbits(bin_out_data, 1'bx), $countbits(csr_rdata, 1'bx));
    end

    // Core side
    // The reset is held over exactly CORE_RESET rising edges and released
    // at the next falling edge, then the outputs are sampled at every
    // falling edge.
    initial begin
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (CHECK_CYCLES) begin
            @(negedge core_clk);
            core_samples++;
            if ($isunknown(bin_out_valid)) fault($sformatf("bin_out_valid is %b", bin_out_valid));
            if ($isunknown(bin_out_start)) fault($sformatf("bin_out_start is %b", bin_out_start));
            if (bin_out_valid === 1'b0 && bin_out_data !== '0) begin
                fault($sformatf("bin_out_data is not 0 without bin_out_valid (%0d bits unknown, %0d set)",
                                $countbits(bin_out_data, 1'bx, 1'bz), $countbits(bin_out_data, 1'b1)));
            end
        end
        core_done = 1'b1;
    end

    // Register side
    initial begin
        repeat (REG_RESET) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        while (!core_done || !read_done) begin
            @(negedge reg_clk);
            reg_samples++;
            if ($isunknown(csr_ack)) fault($sformatf("csr_ack is %b", csr_ack));
            if (csr_ack === 1'b0 && csr_rdata !== '0) fault($sformatf("csr_rdata is %h without csr_ack", csr_rdata));
        end
        reg_done = 1'b1;
    end

    // STATUS read, raised in the first cycle after the register reset and
    // answered once the core is ready
    initial begin
        int cycles;
        repeat (REG_RESET) @(posedge reg_clk);
        @(negedge reg_clk);
        csr_req = 1'b1;
        while (csr_ack !== 1'b1 && cycles < READ_LIMIT) begin
            @(posedge reg_clk);
            #(REG_PERIOD / 4);
            cycles++;
        end
        status = csr_rdata;
        @(negedge reg_clk);
        csr_req = 1'b0;
        if (cycles >= READ_LIMIT) fault($sformatf("STATUS read not answered in %0d reg_clk cycles", READ_LIMIT));
        else if (status !== STATUS_AFTER_RESET) fault($sformatf("STATUS read %h after reset, expected %h", status, STATUS_AFTER_RESET));
        else $display("STATUS read %h after reset, in %0d reg_clk cycles", status, cycles);
        read_done = 1'b1;
    end

    // Verdict
    initial begin
        wait (core_done && reg_done);
        if (faults == 0) begin
            $display("RESET PASS: %0d core_clk and %0d reg_clk samples after reset", core_samples, reg_samples);
        end else begin
            $error("RESET FAIL: %0d faults in %0d core_clk and %0d reg_clk samples", faults, core_samples, reg_samples);
        end
        $finish;
    end

endmodule
