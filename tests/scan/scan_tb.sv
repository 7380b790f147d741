// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps

// The block under test, neston_iqc unless make names another part's top
`ifndef BLOCK_TOP
`define BLOCK_TOP neston_iqc
`endif

module scan_tb;

    import scan_chains::*;

    localparam int      REG_CHAIN  = 15;
    localparam int      EXTRA_BITS = 256;
    localparam realtime PERIOD     = 10.0;
    localparam realtime REG_SHIFT  = 3.0;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    wire         bin_out_valid;
    wire         bin_out_start;
    wire [351:0] bin_out_data;
    wire         csr_ack;
    wire [31:0]  csr_rdata;

    `BLOCK_TOP dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .reg_clk       (reg_clk),
        .reg_rst_n     (1'b1),
        .bin_in_valid  (1'b0),
        .bin_in_start  (1'b0),
        .bin_in_data   (320'd0),
        .bin_out_valid (bin_out_valid),
        .bin_out_start (bin_out_start),
        .bin_out_data  (bin_out_data),
        .csr_req       (1'b0),
        .csr_we        (1'b0),
        .csr_addr      (16'd0),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at the shift period, reg_clk a little later
    always #(PERIOD / 2) core_clk = ~core_clk;
    initial begin
        #(REG_SHIFT);
        forever #(PERIOD / 2) reg_clk = ~reg_clk;
    end

    function automatic int longest();
        int length = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
        end
        return length;
    endfunction

    localparam int CYCLES = longest() + EXTRA_BITS;

    bit sent [CHAINS][$];
    int returned [CHAINS];
    int wrong [CHAINS];
    bit done [2];

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge. A bit
    // driven before rising edge k leaves the chain after edge k + length - 1,
    // so it is seen at the falling edge of cycle k + length.
    task automatic shift(input int domain);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (domain == 0) @(negedge core_clk);
            else @(negedge reg_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ((chain == REG_CHAIN) != (domain == 1)) continue;
                if (cycle >= CHAIN_LENGTH[chain]) begin
                    logic expected;
                    expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
                    returned[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (wrong[chain] < 3) begin
                            $display("chain %0d: bit %0d came back as %b, expected %b", chain,
                                     cycle - CHAIN_LENGTH[chain], scan_out[chain], expected);
                        end
                        wrong[chain]++;
                    end
                end
                sent[chain].push_back(1'($urandom));
                scan_in[chain] = sent[chain][cycle];
            end
        end
        done[domain] = 1'b1;
    endtask

    initial fork
        shift(0);
        shift(1);
    join_none

    // Verdict
    initial begin
        int failed;
        wait (done[0] && done[1]);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0 && returned[chain] >= EXTRA_BITS) begin
                $display("chain %2d: pass, %0d flops, %s, %0d bits returned", chain, CHAIN_LENGTH[chain],
                         CHAIN_INVERTS[chain] ? "inverted" : "true", returned[chain]);
            end else begin
                $display("chain %2d: FAIL, %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                         wrong[chain], returned[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
        end else begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
