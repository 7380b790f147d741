// Estimator lane: products of one corrected pair, scaled and accumulated.
//
// The lane forms y_p * y_m, |y_p|^2 and |y_m|^2 in two stages, splitting
// the second factor of every product into a signed top part (bits 10:6) and
// an unsigned low part (bits 5:0). The third stage scales each product by
// 2^-n with rounding to nearest and adds it to the word read from the
// accumulator memory, or to zero for the unit's first measurement.
module iqc_est_lane (
    input  wire        clk,

    input  wire [21:0] y_pos,
    input  wire [21:0] y_mir,

    input  wire [3:0]  scale,
    input  wire        first,
    input  wire [45:0] acc_corr,
    input  wire [45:0] acc_pow,

    output reg  [45:0] sum_corr,
    output reg  [45:0] sum_pow
);

    wire signed [10:0] a = y_pos[10:0];
    wire signed [10:0] b = y_pos[21:11];
    wire signed [10:0] c = y_mir[10:0];
    wire signed [10:0] d = y_mir[21:11];

    wire signed [4:0] a_hi = a[10:6];
    wire signed [4:0] b_hi = b[10:6];
    wire signed [4:0] c_hi = c[10:6];
    wire signed [4:0] d_hi = d[10:6];
    wire signed [6:0] a_lo = {1'b0, a[5:0]};
    wire signed [6:0] b_lo = {1'b0, b[5:0]};
    wire signed [6:0] c_lo = {1'b0, c[5:0]};
    wire signed [6:0] d_lo = {1'b0, d[5:0]};

    // Stage 1: partial products
    reg signed [15:0] ac_hi;
    reg signed [16:0] ac_lo;
    reg signed [15:0] bd_hi;
    reg signed [16:0] bd_lo;
    reg signed [15:0] ad_hi;
    reg signed [16:0] ad_lo;
    reg signed [15:0] bc_hi;
    reg signed [16:0] bc_lo;
    reg signed [15:0] aa_hi;
    reg signed [16:0] aa_lo;
    reg signed [15:0] bb_hi;
    reg signed [16:0] bb_lo;
    reg signed [15:0] cc_hi;
    reg signed [16:0] cc_lo;
    reg signed [15:0] dd_hi;
    reg signed [16:0] dd_lo;

    always @(posedge clk) begin
        ac_hi <= a * c_hi;
        ac_lo <= a * c_lo;
        bd_hi <= b * d_hi;
        bd_lo <= b * d_lo;
        ad_hi <= a * d_hi;
        ad_lo <= a * d_lo;
        bc_hi <= b * c_hi;
        bc_lo <= b * c_lo;
        aa_hi <= a * a_hi;
        aa_lo <= a * a_lo;
        bb_hi <= b * b_hi;
        bb_lo <= b * b_lo;
        cc_hi <= c * c_hi;
        cc_lo <= c * c_lo;
        dd_hi <= d * d_hi;
        dd_lo <= d * d_lo;
    end

    // Stage 2: whole products
    wire signed [21:0] ac_top = $signed({ac_hi, 6'd0});
    wire signed [21:0] bd_top = $signed({bd_hi, 6'd0});
    wire signed [22:0] ad_top = $signed({ad_hi[15], ad_hi, 6'd0});
    wire signed [22:0] bc_top = $signed({bc_hi[15], bc_hi, 6'd0});
    wire signed [21:0] aa_top = $signed({aa_hi, 6'd0});
    wire signed [21:0] bb_top = $signed({bb_hi, 6'd0});
    wire signed [21:0] cc_top = $signed({cc_hi, 6'd0});
    wire signed [21:0] dd_top = $signed({dd_hi, 6'd0});

    wire signed [21:0] ac_low = {{5{ac_lo[16]}}, ac_lo};
    wire signed [21:0] bd_low = {{5{bd_lo[16]}}, bd_lo};
    wire signed [22:0] ad_low = {{6{ad_lo[16]}}, ad_lo};
    wire signed [22:0] bc_low = {{6{bc_lo[16]}}, bc_lo};
    wire signed [21:0] aa_low = {{5{aa_lo[16]}}, aa_lo};
    wire signed [21:0] bb_low = {{5{bb_lo[16]}}, bb_lo};
    wire signed [21:0] cc_low = {{5{cc_lo[16]}}, cc_lo};
    wire signed [21:0] dd_low = {{5{dd_lo[16]}}, dd_lo};

    // ad + bc and the powers reach 2^21 when inputs are -1024, so the
    // imaginary part takes 23 bits and the powers 22 unsigned bits.
    wire [21:0] corr_re = ac_top - bd_top + ac_low - bd_low;
    wire [22:0] corr_im = ad_top + bc_top + ad_low + bc_low;
    wire [21:0] pow_p = aa_top + bb_top + aa_low + bb_low;
    wire [21:0] pow_m = cc_top + dd_top + cc_low + dd_low;

    reg [21:0] prod_re;
    reg [22:0] prod_im;
    reg [21:0] prod_p;
    reg [21:0] prod_m;

    always @(posedge clk) begin
        prod_re <= corr_re;
        prod_im <= corr_im;
        prod_p <= pow_p;
        prod_m <= pow_m;
    end

    // Stage 3: scale and accumulate
    wire [22:0] value [0:3];
    wire [22:0] acc [0:3];
    wire [22:0] sum [0:3];

    assign value[0] = {prod_re[21], prod_re};
    assign value[1] = prod_im;
    assign value[2] = {1'b0, prod_p};
    assign value[3] = {1'b0, prod_m};
    assign acc[0] = acc_corr[22:0];
    assign acc[1] = acc_corr[45:23];
    assign acc[2] = acc_pow[22:0];
    assign acc[3] = acc_pow[45:23];

    // (v + 2^(n-1)) >> n equals (v >> n) plus bit n-1 of v, which goes in
    // as the carry.
    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : g_field
            wire signed [22:0] shifted = $signed(value[f]) >>> scale;
            wire [23:0] bits_below = {value[f], 1'b0};
            wire round = bits_below[{1'b0, scale}];
            wire [22:0] base = first ? 23'd0 : acc[f];

            assign sum[f] = base + shifted + {22'd0, round};
        end
    endgenerate

    always @(posedge clk) begin
        sum_corr <= {sum[1], sum[0]};
        sum_pow <= {sum[3], sum[2]};
    end

endmodule
