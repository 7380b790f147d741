// Miter of the 64 x 64 register file wrapper against a copy whose macro
// write enable is tied to 1
//
// Both copies see the same inputs. The inputs are synchronous to clk: they
// change only in the step in which clk rises, as the block's registers drive
// them. The two memories, read registers and gate latches power up alike.
// scan_en is held low, as in function; with SCAN_FREE defined it is free,
// and the copies must then part.
module sram_write_miter (
    input wire        clk,
    input wire        scan_en,
    input wire        rd_en,
    input wire [5:0]  rd_addr,
    input wire        wr_en,
    input wire [5:0]  wr_addr,
    input wire [63:0] wr_data,
    input wire [63:0] wr_mask
);

    wire [63:0] reference_rd_data;
    wire [63:0] mutant_rd_data;

    iqc_sram_64x64 reference (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (reference_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .wr_mask (wr_mask)
    );

    iqc_sram_64x64_mutant mutant (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (mutant_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .wr_mask (wr_mask)
    );

    // Clock and synchronous inputs
    // Each step of the global clock is half a clk cycle, so clk toggles in
    // every step. The inputs may change only in a step in which clk is high.
    (* gclk *) wire step_clock;

    wire [142:0] inputs = {scan_en, rd_en, rd_addr, wr_en, wr_addr, wr_data, wr_mask};

    reg         first_step = 1'b1;
    reg         last_clk;
    reg [142:0] last_inputs;

    always @(posedge step_clock) begin
        first_step <= 1'b0;
        last_clk <= clk;
        last_inputs <= inputs;
    end

    always @* begin
        if (!first_step) begin
            assume (clk != last_clk);
            if (!clk) assume (inputs == last_inputs);
        end
    end

`ifndef SCAN_FREE
    always @* assume (!scan_en);
`endif

    // Power-up, memories and state
    genvar word;
    generate
        for (word = 0; word < 64; word = word + 1) begin : g_word
            always @* begin
                if (first_step) begin
                    assume (reference.u_macro.mem[word] == mutant.u_macro.mem[word]);
                end
                memory_word: assert (reference.u_macro.mem[word] == mutant.u_macro.mem[word]);
            end
        end
    endgenerate

    always @* begin
        if (first_step) begin
            assume (reference_rd_data == mutant_rd_data);
            assume (reference.u_read_gate.u_icg.enable_latch == mutant.u_read_gate.u_icg.enable_latch);
            assume (reference.u_write_gate.u_icg.enable_latch == mutant.u_write_gate.u_icg.enable_latch);
        end
        output_rd_data:    assert (reference_rd_data == mutant_rd_data);
        state_read_latch:  assert (reference.u_read_gate.u_icg.enable_latch == mutant.u_read_gate.u_icg.enable_latch);
        state_write_latch: assert (reference.u_write_gate.u_icg.enable_latch == mutant.u_write_gate.u_icg.enable_latch);
    end

endmodule
