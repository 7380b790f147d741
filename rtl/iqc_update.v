// Update engine: steps from a closing block's sums, and the coefficient writes.
//
// While the closing block's final sums arrive, the eight slices turn them
// into steps, which wait in a 32-entry step store for the next block. If
// that block starts with enable set and the window was not frozen, each
// correction read of it brings one slot's old coefficients, and the new
// values are written three cycles later into the other bank. The banks swap
// with the block's last read. A fault in either block, or enable clear in
// the next one, drops the update before the swap.
module iqc_update (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   cfg_step,
    input  wire         cfg_freeze,

    input  wire         blk_start,
    input  wire         blk_enable,
    input  wire         blk_abort,
    input  wire         win_last,

    input  wire         sum_valid,
    input  wire [4:0]   sum_slot,
    input  wire [367:0] sum_corr,
    input  wire [367:0] sum_pow,

    input  wire         coef_rd_en,
    input  wire [4:0]   coef_rd_slot,
    input  wire [255:0] coef_rd_data,

    output reg          upd_wr_en,
    output reg  [4:0]   upd_wr_slot,
    output reg          upd_wr_bank,
    output wire [255:0] upd_wr_data,
    output reg          upd_swap
);

    wire upd_clk;

    // Window close: dither seed, step size, pending update
    reg [15:0] seed;
    reg [3:0]  step_size;
    reg        pending;

    always @(posedge upd_clk) begin
        if (!rst_n) begin
            seed <= 16'hace1;
        end else if (win_last) begin
            seed <= {seed[14:0], seed[15] ^ seed[13] ^ seed[12] ^ seed[10]};
        end
    end

    // A block takes step and freeze at its start, at the edge that takes its
    // enable and its window's n, so that one configuration set governs it.
    reg [3:0]  blk_step;
    reg        blk_freeze;

    always @(posedge upd_clk) begin
        if (blk_start) begin
            blk_step <= cfg_step;
            blk_freeze <= cfg_freeze;
        end
    end

    always @(posedge upd_clk) begin
        if (win_last) begin
            step_size <= blk_step;
        end
    end

    always @(posedge upd_clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (blk_abort) begin
            pending <= 1'b0;
        end else if (win_last) begin
            pending <= ~blk_freeze;
        end else if (blk_start) begin
            pending <= 1'b0;
        end
    end

    // Next block: armed at its start, taking reads from its slot 0. Once a
    // later block has started, a fault no longer concerns it.
    reg  take_wait;
    reg  take_run;
    reg  take_newest;
    reg  bank;

    wire arm = blk_start & blk_enable & pending & ~blk_abort;
    wire take_first = take_wait & coef_rd_en & (coef_rd_slot == 5'd0);
    wire take_last = take_run & coef_rd_en & (coef_rd_slot == 5'd31);
    wire run_drop = blk_abort & take_newest;
    wire take_read = coef_rd_en & (take_first | take_run);

    always @(posedge upd_clk) begin
        if (!rst_n) begin
            take_wait <= 1'b0;
            take_run <= 1'b0;
            take_newest <= 1'b0;
            upd_swap <= 1'b0;
            bank <= 1'b0;
        end else begin
            take_wait <= arm | (take_wait & ~blk_abort & ~take_first);
            take_run <= (take_first & ~blk_abort) | (take_run & ~run_drop & ~take_last);

            if (take_first) begin
                take_newest <= 1'b1;
            end else if (blk_start) begin
                take_newest <= 1'b0;
            end

            upd_swap <= take_run & ~run_drop & coef_rd_en & (coef_rd_slot == 5'd30);
            bank <= bank ^ upd_swap;
        end
    end

    // Coefficient write pipeline: step read, new value, write
    reg       read1;
    reg       read2;
    reg [4:0] read1_slot;
    reg [4:0] read2_slot;
    reg       read1_bank;
    reg       read2_bank;

    always @(posedge upd_clk) begin
        if (!rst_n) begin
            read1 <= 1'b0;
            read2 <= 1'b0;
            upd_wr_en <= 1'b0;
        end else begin
            read1 <= take_read;
            read2 <= read1;
            upd_wr_en <= read2;
        end
    end

    always @(posedge upd_clk) begin
        read1_slot <= coef_rd_slot;
        read1_bank <= ~bank;
        read2_slot <= read1_slot;
        read2_bank <= read1_bank;
        upd_wr_slot <= read2_slot;
        upd_wr_bank <= read2_bank;
    end

    // Step pipeline: A sums, B smoothing and reciprocal, C multiply, D shift,
    // E step
    reg       sum1;
    reg       sum2;
    reg       sum3;
    reg       sum4;
    reg       sum5;
    reg [4:0] sum1_slot;
    reg [4:0] sum2_slot;
    reg [4:0] sum3_slot;
    reg [4:0] sum4_slot;
    reg [4:0] sum5_slot;
    reg [3:0] sum1_step;
    reg [3:0] sum2_step;

    always @(posedge upd_clk) begin
        if (!rst_n) begin
            sum1 <= 1'b0;
            sum2 <= 1'b0;
            sum3 <= 1'b0;
            sum4 <= 1'b0;
            sum5 <= 1'b0;
        end else begin
            sum1 <= sum_valid;
            sum2 <= sum1;
            sum3 <= sum2;
            sum4 <= sum3;
            sum5 <= sum4;
        end
    end

    always @(posedge upd_clk) begin
        sum1_slot <= sum_slot;
        sum2_slot <= sum1_slot;
        sum3_slot <= sum2_slot;
        sum4_slot <= sum3_slot;
        sum5_slot <= sum4_slot;
        sum2_step <= sum1_step;
    end

    // A window's step size rides with its slots, because the next window's
    // last block can start while this one's steps are still in the pipeline.
    always @(posedge upd_clk) begin
        if (sum_valid & (sum_slot == 5'd0)) begin
            sum1_step <= step_size;
        end
    end

    // Clock
    wire upd_run = ~rst_n | win_last | blk_start | blk_abort | sum_valid |
                   sum1 | sum2 | sum3 | sum4 | sum5 | take_wait | take_run |
                   read1 | read2 | upd_wr_en | upd_swap;

    iqc_clock_gate u_gate (
        .clk(clk),
        .enable(upd_run),
        .scan_en(scan_en),
        .gated_clk(upd_clk)
    );

    // Slices
    wire [45:0]  corr_raw [0:7];
    wire [143:0] steps;
    reg  [143:0] step_old;
    reg  [45:0]  corr7_prev;
    wire [29:0]  seed_twice = {seed, seed[15:2]};

    // Unit 7 meets unit 7 of the other slot of its beat: the odd slot's sum
    // is still on the bus when the even slot is smoothed, and the even
    // slot's raw value is kept one more cycle for the odd one.
    wire [45:0] corr7_outer = sum1_slot[0] ? corr7_prev : sum_corr[7*46 +: 46];

    always @(posedge upd_clk) begin
        corr7_prev <= corr_raw[7];
    end

    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_slice
            wire [45:0] left;
            wire [45:0] right;

            if (u == 0) begin : g_first
                assign left = corr_raw[0];
            end else begin : g_inner_left
                assign left = corr_raw[u-1];
            end

            if (u == 7) begin : g_last
                assign right = corr7_outer;
            end else begin : g_inner_right
                assign right = corr_raw[u+1];
            end

            iqc_update_slice u_slice (
                .clk(upd_clk),
                .corr_in(sum_corr[46*u +: 46]),
                .pow_in(sum_pow[46*u +: 46]),
                .corr_q(corr_raw[u]),
                .corr_left(left),
                .corr_right(right),
                .step_shift(sum2_step),
                .dither_seed(seed_twice[29-2*u -: 16]),
                .dither_load(sum4_slot == 5'd0),
                .dither_next(sum4),
                .step(steps[18*u +: 18]),
                .coef_old(coef_rd_data[32*u +: 32]),
                .step_old(step_old[18*u +: 18]),
                .coef_new(upd_wr_data[32*u +: 32])
            );
        end
    endgenerate

    // Step store. Each entry takes its clock through its own gate, so its
    // flip-flops need no hold multiplexers.
    wire [143:0] store [0:31];

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [31:0] ENTRY = e;

            wire         entry_clk;
            reg  [143:0] word;

            iqc_clock_gate u_gate (
                .clk(clk),
                .enable(sum5 & (sum5_slot == ENTRY[4:0])),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= steps;
            end

            assign store[e] = word;
        end
    endgenerate

    always @(posedge upd_clk) begin
        step_old <= store[read1_slot];
    end

endmodule
