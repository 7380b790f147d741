// Pair unit: corrects one positive bin and its mirror in each slot.
//
// Each coefficient is split into a signed high nibble and an unsigned low
// nibble, so the first stage forms two short sums of 10 x 4 products for each
// part and the second stage adds them to the bin, shifted by 7, with the
// rounding constant. A block with enable clear drops the products there, and
// the third stage saturates to 11 bits.
module iqc_pair_correct (
    input             clk,
    input             enable,
    input      [19:0] x_pos,
    input      [19:0] x_mir,
    input      [31:0] coef,
    output reg [21:0] y_pos,
    output reg [21:0] y_mir
);

    // Each output pairs its own bin with the conjugate of the other one
    wire [19:0] x [0:1];
    wire [19:0] src [0:1];
    wire [15:0] wc [0:1];

    assign x[0] = x_pos;
    assign src[0] = x_mir;
    assign wc[0] = coef[15:0];
    assign x[1] = x_mir;
    assign src[1] = x_pos;
    assign wc[1] = coef[31:16];

    wire [21:0] y [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_side
            wire signed [9:0] a = src[h][9:0];
            wire signed [9:0] b = src[h][19:10];
            wire signed [4:0] c_lo = {1'b0, wc[h][3:0]};
            wire signed [3:0] c_hi = wc[h][7:4];
            wire signed [4:0] d_lo = {1'b0, wc[h][11:8]};
            wire signed [3:0] d_hi = wc[h][15:12];

            // Partial sums
            reg        [19:0] x_s1;
            reg signed [14:0] i_lo;
            reg signed [14:0] i_hi;
            reg signed [14:0] q_lo;
            reg signed [14:0] q_hi;

            always @(posedge clk) begin
                x_s1 <= x[h];
                i_lo <= a * c_lo + b * d_lo;
                i_hi <= a * c_hi + b * d_hi;
                q_lo <= a * d_lo - b * c_lo;
                q_hi <= a * d_hi - b * c_hi;
            end

            // Add the bin and round
            wire signed [19:0] x_i = {{3{x_s1[9]}}, x_s1[9:0], 7'd64};
            wire signed [19:0] x_q = {{3{x_s1[19]}}, x_s1[19:10], 7'd64};
            wire signed [19:0] i_hi_x = enable ? {i_hi[14], i_hi, 4'd0} : 20'd0;
            wire signed [19:0] q_hi_x = enable ? {q_hi[14], q_hi, 4'd0} : 20'd0;
            wire signed [19:0] i_lo_x = enable ? {{5{i_lo[14]}}, i_lo} : 20'd0;
            wire signed [19:0] q_lo_x = enable ? {{5{q_lo[14]}}, q_lo} : 20'd0;

            // The bits below the rounding point are dropped
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [19:0] t_i = x_i + i_hi_x + i_lo_x;
            wire signed [19:0] t_q = x_q + q_hi_x + q_lo_x;
            /* verilator lint_on UNUSEDSIGNAL */

            reg [12:0] s_i;
            reg [12:0] s_q;

            always @(posedge clk) begin
                s_i <= t_i[19:7];
                s_q <= t_q[19:7];
            end

            // Saturate
            wire in_range_i = (s_i[12:10] == 3'b000) | (s_i[12:10] == 3'b111);
            wire in_range_q = (s_q[12:10] == 3'b000) | (s_q[12:10] == 3'b111);
            wire [10:0] y_i = in_range_i ? s_i[10:0] : {s_i[12], {10{~s_i[12]}}};
            wire [10:0] y_q = in_range_q ? s_q[10:0] : {s_q[12], {10{~s_q[12]}}};

            assign y[h] = {y_q, y_i};
        end
    endgenerate

    always @(posedge clk) begin
        y_pos <= y[0];
        y_mir <= y[1];
    end

endmodule
