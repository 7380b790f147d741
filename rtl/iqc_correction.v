// Correction: slot sequencer and the eight pair units.
//
// A block's 32 slots start 17 cycles after its blk_start, one slot a cycle in
// the beat order 15, 13, ..., 1, 0, 2, ..., 14, and the even slot of each
// beat reads both halves of the pairing buffer for both slots. A started
// block stays pending until the slots of the block before it are done. A
// blk_abort drops the newest block, which then either never leaves the
// pending stage or loses its slots in the pipeline by their tag, and the slot
// issued in the abort cycle itself still reads the memories.
module iqc_correction (
    input          clk,
    input          rst_n,

    input          blk_start,
    input          blk_enable,
    input          blk_tag,
    input          blk_abort,

    output         pb_rd_en,
    output         pb_rd_tag,
    output [3:0]   pb_rd_beat,
    input  [159:0] pb_pos,
    input  [159:0] pb_mir,

    output         coef_rd_en,
    output [4:0]   coef_rd_slot,
    input  [255:0] coef_rd_data,

    output reg         y_valid,
    output reg [4:0]   y_slot,
    output reg         y_enable,
    output reg         y_tag,
    output     [175:0] y_pos,
    output     [175:0] y_mir
);

    // Pending block
    reg       pend_valid;
    reg [3:0] pend_count;
    reg       pend_enable;
    reg       pend_tag;

    // Block issuing slots
    reg       act_valid;
    reg [4:0] act_slot;
    reg       act_enable;
    reg       act_tag;

    wire load = pend_valid & (pend_count == 4'd0) & ~blk_abort;
    wire kill = blk_abort & ~pend_valid & act_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
        end else if (blk_start) begin
            pend_valid <= 1'b1;
        end else if (blk_abort | load) begin
            pend_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (blk_start) begin
            pend_count <= 4'd15;
            pend_enable <= blk_enable;
            pend_tag <= blk_tag;
        end else if (pend_valid) begin
            pend_count <= pend_count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            act_valid <= 1'b0;
        end else if (load) begin
            act_valid <= 1'b1;
        end else if (kill | (act_slot == 5'd31)) begin
            act_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            act_slot <= 5'd0;
            act_enable <= pend_enable;
            act_tag <= pend_tag;
        end else if (act_valid) begin
            act_slot <= act_slot + 5'd1;
        end
    end

    // Memory reads
    wire [3:0] pair = act_slot[4:1];

    assign pb_rd_en = act_valid & ~act_slot[0];
    assign pb_rd_tag = act_tag;
    assign pb_rd_beat = pair[3] ? {pair[2:0], 1'b0} : {~pair[2:0], 1'b1};
    assign coef_rd_en = act_valid & act_enable;
    assign coef_rd_slot = act_slot;

    // Slot pipeline from memory output to saturation
    reg [3:0] pipe_valid;
    reg [3:0] pipe_tag;
    reg [3:0] pipe_enable;
    reg [19:0] pipe_slot;

    wire [3:0] drop = {4{kill}} & ~(pipe_tag ^ {4{act_tag}});

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= 4'd0;
            y_valid <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[2:0] & ~drop[2:0], act_valid & ~kill};
            y_valid <= pipe_valid[3] & ~drop[3];
        end
    end

    always @(posedge clk) begin
        pipe_tag <= {pipe_tag[2:0], act_tag};
        pipe_enable <= {pipe_enable[2:0], act_enable};
        pipe_slot <= {pipe_slot[14:0], act_slot};
        y_tag <= pipe_tag[3];
        y_enable <= pipe_enable[3];
        y_slot <= pipe_slot[19:15];
    end

    // Pair units
    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_unit
            iqc_pair_correct u_pair (
                .clk         (clk),
                .enable      (pipe_enable[2]),
                .x_pos       (pb_pos[20*u+19:20*u]),
                .x_mir       (pb_mir[20*u+19:20*u]),
                .coef        (coef_rd_data[32*u+31:32*u]),
                .y_pos       (y_pos[22*u+21:22*u]),
                .y_mir       (y_mir[22*u+21:22*u])
            );
        end
    endgenerate

endmodule
