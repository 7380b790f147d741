// Update slice: the coefficient step of one pair unit, and its new values.
//
// The slice smooths the unit's window correlation with its neighbors',
// divides it by the pair's total power through a leading-one detector and a
// 32-entry reciprocal table, scales it by 2^-s and rounds it to a step with
// the unit's dither, one slot a cycle. When the correction's reads of the
// next block bring the old coefficients, it subtracts the stored step from
// both of them with saturation.
module iqc_update_slice (
    input  wire        clk,

    // window sums (cycle X) and the raw correlations of the neighbors (X + 1)
    input  wire [45:0] corr_in,
    input  wire [45:0] pow_in,
    output reg  [45:0] corr_q,
    input  wire [45:0] corr_left,
    input  wire [45:0] corr_right,

    // step size (X + 2), dither (X + 4) and the step (X + 5)
    input  wire [3:0]  step_shift,
    input  wire [15:0] dither_seed,
    input  wire        dither_load,
    input  wire        dither_next,
    output reg  [17:0] step,

    // new coefficients
    input  wire [31:0] coef_old,
    input  wire [17:0] step_old,
    output reg  [31:0] coef_new
);

    // Stage A: raw correlation and total power
    reg [23:0] power;

    always @(posedge clk) begin
        corr_q <= corr_in;
        power <= {1'b0, pow_in[22:0]} + {1'b0, pow_in[45:23]};
    end

    // Stage B: smoothing [1 6 1] / 8, the three bits below the point dropped
    wire signed [25:0] left_re = {{3{corr_left[22]}}, corr_left[22:0]};
    wire signed [25:0] left_im = {{3{corr_left[45]}}, corr_left[45:23]};
    wire signed [25:0] right_re = {{3{corr_right[22]}}, corr_right[22:0]};
    wire signed [25:0] right_im = {{3{corr_right[45]}}, corr_right[45:23]};
    wire signed [25:0] four_re = {corr_q[22], corr_q[22:0], 2'd0};
    wire signed [25:0] four_im = {corr_q[45], corr_q[45:23], 2'd0};
    wire signed [25:0] two_re = {{2{corr_q[22]}}, corr_q[22:0], 1'b0};
    wire signed [25:0] two_im = {{2{corr_q[45]}}, corr_q[45:23], 1'b0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] smooth_re = left_re + four_re + two_re + right_re + 26'sd4;
    wire signed [25:0] smooth_im = left_im + four_im + two_im + right_im + 26'sd4;
    /* verilator lint_on UNUSEDSIGNAL */

    // Stage B: leading one and the five bits below it
    wire [23:0] lead;
    wire [28:0] extended = {power, 5'd0};

    genvar i;
    generate
        for (i = 0; i < 23; i = i + 1) begin : g_lead
            assign lead[i] = power[i] & ~(|power[23:i+1]);
        end
    endgenerate

    assign lead[23] = power[23];

    reg [4:0] lead_pos;
    reg [4:0] index;
    integer n;

    always @* begin
        lead_pos = 5'd0;
        index = 5'd0;
        for (n = 0; n < 24; n = n + 1) begin
            lead_pos = lead_pos | ({5{lead[n]}} & n[4:0]);
            index = index | ({5{lead[n]}} & extended[n +: 5]);
        end
    end

    // Stage B: reciprocal, floor((16384 + 32 + idx) / (64 + 2 idx))
    reg [8:0] table_value;

    always @* begin
        case (index)
            5'd0: table_value = 9'd256;
            5'd1: table_value = 9'd248;
            5'd2: table_value = 9'd241;
            5'd3: table_value = 9'd234;
            5'd4: table_value = 9'd228;
            5'd5: table_value = 9'd221;
            5'd6: table_value = 9'd216;
            5'd7: table_value = 9'd210;
            5'd8: table_value = 9'd205;
            5'd9: table_value = 9'd200;
            5'd10: table_value = 9'd195;
            5'd11: table_value = 9'd191;
            5'd12: table_value = 9'd186;
            5'd13: table_value = 9'd182;
            5'd14: table_value = 9'd178;
            5'd15: table_value = 9'd174;
            5'd16: table_value = 9'd171;
            5'd17: table_value = 9'd167;
            5'd18: table_value = 9'd164;
            5'd19: table_value = 9'd161;
            5'd20: table_value = 9'd158;
            5'd21: table_value = 9'd155;
            5'd22: table_value = 9'd152;
            5'd23: table_value = 9'd149;
            5'd24: table_value = 9'd146;
            5'd25: table_value = 9'd144;
            5'd26: table_value = 9'd141;
            5'd27: table_value = 9'd139;
            5'd28: table_value = 9'd137;
            5'd29: table_value = 9'd134;
            5'd30: table_value = 9'd132;
            default: table_value = 9'd130;
        endcase
    end

    reg [22:0] smooth_re_q;
    reg [22:0] smooth_im_q;
    reg [8:0]  recip;
    reg [4:0]  lead_pos_q;

    // A zero power gives a zero reciprocal, so the step comes out zero
    always @(posedge clk) begin
        smooth_re_q <= smooth_re[25:3];
        smooth_im_q <= smooth_im[25:3];
        recip <= (power == 24'd0) ? 9'd0 : table_value;
        lead_pos_q <= lead_pos;
    end

    // Stage C: multiply by the reciprocal
    reg signed [31:0] scaled_re;
    reg signed [31:0] scaled_im;
    reg        [5:0]  shift;

    always @(posedge clk) begin
        scaled_re <= $signed(smooth_re_q) * $signed({1'b0, recip});
        scaled_im <= $signed(smooth_im_q) * $signed({1'b0, recip});
        shift <= {1'b0, lead_pos_q} + {2'b00, step_shift};
    end

    // Stage D: floor(x * 2^(7 - k - s))
    reg signed [38:0] exact_re;
    reg signed [38:0] exact_im;

    always @(posedge clk) begin
        exact_re <= $signed({scaled_re, 7'd0}) >>> shift;
        exact_im <= $signed({scaled_im, 7'd0}) >>> shift;
    end

    // Stage E: limit, dither and drop the 8 bits below the LSB
    reg  [15:0] dither_q;
    wire [15:0] dither = dither_load ? dither_seed : dither_q;

    always @(posedge clk) begin
        if (dither_next) begin
            dither_q <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] dithered_re = exact_re[17:0] + {10'd0, dither[7:0]};
    wire [17:0] dithered_im = exact_im[17:0] + {10'd0, dither[15:8]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        high_re = (exact_re > 39'sd65280);
    wire        low_re = (exact_re < -39'sd65280);
    wire        high_im = (exact_im > 39'sd65280);
    wire        low_im = (exact_im < -39'sd65280);

    always @(posedge clk) begin
        if (high_re) begin
            step[8:0] <= 9'd255;
        end else if (low_re) begin
            step[8:0] <= 9'h101;
        end else begin
            step[8:0] <= dithered_re[16:8];
        end

        if (high_im) begin
            step[17:9] <= 9'd255;
        end else if (low_im) begin
            step[17:9] <= 9'h101;
        end else begin
            step[17:9] <= dithered_im[16:8];
        end
    end

    // New coefficients: w - step, limited to 8 bits
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            wire [8:0] part_step = (p % 2 == 1) ? step_old[17:9] : step_old[8:0];
            wire signed [9:0] difference = $signed({{2{coef_old[8*p+7]}}, coef_old[8*p +: 8]}) -
                                           $signed({part_step[8], part_step});

            always @(posedge clk) begin
                if (difference > 10'sd127) begin
                    coef_new[8*p +: 8] <= 8'h7f;
                end else if (difference < -10'sd128) begin
                    coef_new[8*p +: 8] <= 8'h80;
                end else begin
                    coef_new[8*p +: 8] <= difference[7:0];
                end
            end
        end
    endgenerate

endmodule
