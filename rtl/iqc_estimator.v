// Estimator: the lanes, the 16 accumulator memories and the window count.
//
// Every block that starts with enable set gets a small context, indexed by
// its tag: its scale n, whether it is a first measurement, which group of
// units the lanes take in the rotation, and whether it closes its window.
// A slot arriving in cycle 23 + s reads the words of the units it measures
// at once, adds the scaled products two cycles later and writes them back in
// cycle 26 + s, when a closing block also hands every unit's final sum to
// the update engine. A closing block reads the units that it does not
// measure in the same cycle and holds their words one cycle more, so that
// all sums leave together.
module iqc_estimator #(
    parameter EST_LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   cfg_window,

    input  wire         blk_start,
    input  wire         blk_enable,
    input  wire         blk_abort,
    input  wire         blk_tag,

    input  wire         y_valid,
    input  wire [4:0]   y_slot,
    input  wire         y_enable,
    input  wire         y_tag,
    input  wire [175:0] y_pos,
    input  wire [175:0] y_mir,

    output wire         sum_valid,
    output wire [4:0]   sum_slot,
    output wire [367:0] sum_corr,
    output wire [367:0] sum_pow,
    output reg          win_last,

    input  wire         rb_acc_req,
    input  wire [4:0]   rb_slot,
    input  wire [2:0]   rb_unit,
    input  wire [1:0]   rb_field,
    output reg          rb_acc_ack,
    output wire [31:0]  rb_acc_data
);

    // blocks in one turn of the lane rotation
    localparam [31:0] TURNS = 8 / EST_LANES;
    localparam TURN_BITS = (TURNS > 1) ? $clog2(TURNS) : 1;
    localparam [31:0] STRIDE = EST_LANES;

    wire ctl_clk;

    // Window count
    reg  [14:0] win_count;
    reg  [3:0]  win_n;

    wire        measure = blk_start & blk_enable;
    wire [14:0] position = blk_abort ? 15'd0 : win_count;
    wire        fresh = (position == 15'd0);
    wire [3:0]  scale = fresh ? cfg_window : win_n;
    wire [14:0] final_position = ~(15'h7fff << scale);
    wire        closing = (position == final_position);
    wire        first = (position < TURNS[14:0]);

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            win_count <= 15'd0;
        end else if (measure) begin
            win_count <= closing ? 15'd0 : position + 15'd1;
        end else if (blk_start | blk_abort) begin
            win_count <= 15'd0;
        end
    end

    always @(posedge ctl_clk) begin
        if (measure & fresh) begin
            win_n <= cfg_window;
        end
    end

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            win_last <= 1'b0;
        end else begin
            win_last <= measure & closing;
        end
    end

    // Block contexts by tag
    reg [3:0] ctx_scale [0:1];
    reg       ctx_first [0:1];
    reg       ctx_last [0:1];

    always @(posedge ctl_clk) begin
        if (measure) begin
            ctx_scale[blk_tag] <= scale;
            ctx_first[blk_tag] <= first;
            ctx_last[blk_tag] <= closing;
        end
    end

    // Slot pipeline: read (0), products (1, 2), add (2), write (3)
    reg       valid1;
    reg       valid2;
    reg       valid3;
    reg       tag1;
    reg       tag2;
    reg       tag3;
    reg [4:0] slot1;
    reg [4:0] slot2;
    reg [4:0] slot3;
    reg [3:0] scale1;
    reg [3:0] scale2;
    reg       first1;
    reg       first2;
    reg       last1;
    reg       last2;
    reg       last3;

    // A fault kills the slots of the current block, which are the ones
    // carrying its tag.
    wire take0 = y_valid & y_enable;
    wire kill0 = blk_abort & (y_tag == blk_tag);
    wire kill1 = blk_abort & (tag1 == blk_tag);
    wire kill2 = blk_abort & (tag2 == blk_tag);
    wire kill3 = blk_abort & (tag3 == blk_tag);

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= take0 & ~kill0;
            valid2 <= valid1 & ~kill1;
            valid3 <= valid2 & ~kill2;
        end
    end

    always @(posedge ctl_clk) begin
        tag1 <= y_tag;
        slot1 <= y_slot;
        scale1 <= ctx_scale[y_tag];
        first1 <= ctx_first[y_tag];
        last1 <= ctx_last[y_tag];
        tag2 <= tag1;
        slot2 <= slot1;
        scale2 <= scale1;
        first2 <= first1;
        last2 <= last1;
        tag3 <= tag2;
        slot3 <= slot2;
        last3 <= last2;
    end

    // Lane rotation
    wire [2:0] turn0;
    wire [2:0] turn1;
    wire [2:0] turn2;
    wire [2:0] turn3;

    generate
        if (TURNS > 1) begin : g_rotate
            reg [TURN_BITS-1:0] ctx_turn [0:1];
            reg [TURN_BITS-1:0] turn1_q;
            reg [TURN_BITS-1:0] turn2_q;
            reg [TURN_BITS-1:0] turn3_q;

            always @(posedge ctl_clk) begin
                if (measure) begin
                    ctx_turn[blk_tag] <= position[TURN_BITS-1:0];
                end
            end

            always @(posedge ctl_clk) begin
                turn1_q <= ctx_turn[y_tag];
                turn2_q <= turn1_q;
                turn3_q <= turn2_q;
            end

            assign turn0 = {{(3-TURN_BITS){1'b0}}, ctx_turn[y_tag]};
            assign turn1 = {{(3-TURN_BITS){1'b0}}, turn1_q};
            assign turn2 = {{(3-TURN_BITS){1'b0}}, turn2_q};
            assign turn3 = {{(3-TURN_BITS){1'b0}}, turn3_q};
        end else begin : g_fixed
            assign turn0 = 3'd0;
            assign turn1 = 3'd0;
            assign turn2 = 3'd0;
            assign turn3 = 3'd0;
        end
    endgenerate

    // Zero fill
    reg       fill_busy;
    reg [4:0] fill_addr;

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            fill_busy <= 1'b1;
            fill_addr <= 5'd0;
        end else if (fill_busy) begin
            fill_addr <= fill_addr + 5'd1;
            if (fill_addr == 5'd31) begin
                fill_busy <= 1'b0;
            end
        end
    end

    // Readback
    reg  rb_pend;
    reg  rb_hit_q;
    wire rb_hit;

    // Clocks
    wire lane_run = take0 | valid1 | valid2;
    wire ctl_run = ~rst_n | fill_busy | blk_start | blk_abort | win_last |
                   lane_run | valid3 | rb_acc_req | rb_pend | rb_hit_q | rb_acc_ack;

    iqc_clock_gate u_ctl_gate (
        .clk(clk),
        .enable(ctl_run),
        .scan_en(scan_en),
        .gated_clk(ctl_clk)
    );

    // Memory output registers
    reg [45:0] acc_corr [0:7];
    reg [45:0] acc_pow [0:7];

    wire [45:0] mem_corr [0:7];
    wire [45:0] mem_pow [0:7];

    // Lanes
    wire [45:0] lane_corr [0:EST_LANES-1];
    wire [45:0] lane_pow [0:EST_LANES-1];
    wire [45:0] write_corr [0:EST_LANES-1];
    wire [45:0] write_pow [0:EST_LANES-1];

    genvar l;
    generate
        for (l = 0; l < EST_LANES; l = l + 1) begin : g_lane
            wire        lane_clk;
            wire [21:0] lane_pos;
            wire [21:0] lane_mir;
            wire [45:0] lane_acc_corr;
            wire [45:0] lane_acc_pow;

            if (TURNS > 1) begin : g_select
                localparam [31:0] BASE = l;

                wire [2:0] unit0 = BASE[2:0] + STRIDE[2:0] * turn0;
                wire [2:0] unit2 = BASE[2:0] + STRIDE[2:0] * turn2;

                assign lane_pos = y_pos[22*unit0 +: 22];
                assign lane_mir = y_mir[22*unit0 +: 22];
                assign lane_acc_corr = acc_corr[unit2];
                assign lane_acc_pow = acc_pow[unit2];
            end else begin : g_own
                assign lane_pos = y_pos[22*l +: 22];
                assign lane_mir = y_mir[22*l +: 22];
                assign lane_acc_corr = acc_corr[l];
                assign lane_acc_pow = acc_pow[l];
            end

            iqc_clock_gate u_gate (
                .clk(clk),
                .enable(lane_run),
                .scan_en(scan_en),
                .gated_clk(lane_clk)
            );

            iqc_est_lane u_lane (
                .clk(lane_clk),
                .y_pos(lane_pos),
                .y_mir(lane_mir),
                .scale(scale2),
                .first(first2),
                .acc_corr(lane_acc_corr),
                .acc_pow(lane_acc_pow),
                .sum_corr(lane_corr[l]),
                .sum_pow(lane_pow[l])
            );

            assign write_corr[l] = lane_corr[l] & {46{~fill_busy}};
            assign write_pow[l] = lane_pow[l] & {46{~fill_busy}};
        end
    endgenerate

    // Accumulator memories, one pair a unit
    wire [7:0] rd_en;
    wire [4:0] rd_addr [0:7];

    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_acc
            localparam [31:0] GROUP = u / EST_LANES;
            localparam LANE = u % EST_LANES;

            wire measured0 = (turn0 == GROUP[2:0]);
            wire measured1 = (turn1 == GROUP[2:0]);
            wire measured2 = (turn2 == GROUP[2:0]);
            wire measured3 = (turn3 == GROUP[2:0]);

            // A direct readback waits until no write is pending for the unit
            wire read_slot = take0 & (measured0 | ctx_last[y_tag]);
            wire busy = read_slot | (valid1 & measured1) | (valid2 & measured2) |
                        (valid3 & measured3);
            wire read_back = rb_pend & ~busy & (rb_unit == u);
            wire wr_en = fill_busy | (valid3 & measured3 & ~kill3);
            wire [4:0] wr_addr = fill_busy ? fill_addr : slot3;

            assign rd_en[u] = read_slot | read_back;
            assign rd_addr[u] = read_slot ? y_slot : rb_slot;

            iqc_sram_32x46 u_corr (
                .clk(clk),
                .scan_en(scan_en),
                .rd_en(rd_en[u]),
                .rd_addr(rd_addr[u]),
                .rd_data(mem_corr[u]),
                .wr_en(wr_en),
                .wr_addr(wr_addr),
                .wr_data(write_corr[LANE]),
                .wr_mask({46{1'b1}})
            );

            iqc_sram_32x46 u_pow (
                .clk(clk),
                .scan_en(scan_en),
                .rd_en(rd_en[u]),
                .rd_addr(rd_addr[u]),
                .rd_data(mem_pow[u]),
                .wr_en(wr_en),
                .wr_addr(wr_addr),
                .wr_data(write_pow[LANE]),
                .wr_mask({46{1'b1}})
            );

            always @(posedge ctl_clk) begin
                acc_corr[u] <= mem_corr[u];
                acc_pow[u] <= mem_pow[u];
            end

            // Final sums. A closing block always measures the last group,
            // so the other units' sums come from their memories.
            if (GROUP == TURNS - 1) begin : g_measured
                assign sum_corr[46*u +: 46] = lane_corr[LANE];
                assign sum_pow[46*u +: 46] = lane_pow[LANE];
            end else begin : g_rest
                reg [45:0] rest_corr;
                reg [45:0] rest_pow;

                always @(posedge ctl_clk) begin
                    rest_corr <= acc_corr[u];
                    rest_pow <= acc_pow[u];
                end

                assign sum_corr[46*u +: 46] = rest_corr;
                assign sum_pow[46*u +: 46] = rest_pow;
            end
        end
    endgenerate

    assign sum_valid = valid3 & last3 & ~kill3;
    assign sum_slot = slot3;

    // Readback takes the next read of the word, its own or the data path's
    assign rb_hit = rb_pend & rd_en[rb_unit] & (rd_addr[rb_unit] == rb_slot);

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            rb_pend <= 1'b0;
            rb_hit_q <= 1'b0;
            rb_acc_ack <= 1'b0;
        end else begin
            if (rb_acc_req) begin
                rb_pend <= 1'b1;
            end else if (rb_hit) begin
                rb_pend <= 1'b0;
            end
            rb_hit_q <= rb_hit;
            rb_acc_ack <= rb_hit_q;
        end
    end

    wire [45:0] rb_word = rb_field[1] ? acc_pow[rb_unit] : acc_corr[rb_unit];
    wire [22:0] rb_value = rb_field[0] ? rb_word[45:23] : rb_word[22:0];

    assign rb_acc_data = {{9{rb_value[22]}}, rb_value};

endmodule
