// Bin input: port registers, beat counter and framing check.
//
// The bin ports are registered with no logic in front, and the framing is
// decoded from those registers, so the block events below are pulses in the
// cycle in which the beat concerned sits in the port register. A block is
// dropped at its first missing beat or at an early start, which is also beat
// 0 of the next block. The tag bit names the pairing-buffer half and reorder
// table of a block and flips after each good block, so a bad block's tag is
// used again by the block after it.
module iqc_bin_input (
    input          clk,
    input          rst_n,
    input          core_ready,
    input          cfg_enable,

    input          bin_in_valid,
    input          bin_in_start,
    input  [319:0] bin_in_data,

    output         blk_start,
    output         blk_enable,
    output         blk_good,
    output         blk_abort,
    output reg     blk_tag,

    output         beat_valid,
    output [4:0]   beat_index,
    output [319:0] beat_data,

    output reg     frame_error,
    input          frame_error_clear
);

    // Port registers
    reg         in_valid;
    reg         in_start;
    reg [319:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= bin_in_valid;
            in_start <= bin_in_start;
        end
    end

    always @(posedge clk) begin
        in_data <= bin_in_data;
    end

    // Framing
    reg       in_block;
    reg [4:0] beat_count;

    wire first_beat = in_valid & in_start & core_ready;
    wire next_beat = in_valid & ~in_start;

    assign blk_start = first_beat;
    assign blk_enable = cfg_enable;
    assign blk_abort = in_block & ~next_beat;
    assign blk_good = in_block & next_beat & (beat_count == 5'd31);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_block <= 1'b0;
            beat_count <= 5'd0;
        end else if (first_beat) begin
            in_block <= 1'b1;
            beat_count <= 5'd1;
        end else if (blk_abort | blk_good) begin
            in_block <= 1'b0;
        end else if (in_block) begin
            beat_count <= beat_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            blk_tag <= 1'b0;
        end else if (blk_good) begin
            blk_tag <= ~blk_tag;
        end
    end

    // Beats for the pairing buffer
    assign beat_valid = first_beat | (in_block & next_beat);
    assign beat_index = first_beat ? 5'd0 : beat_count;
    assign beat_data = in_data;

    // Sticky error, a new error wins over the clear
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
        end else if (blk_abort) begin
            frame_error <= 1'b1;
        end else if (frame_error_clear) begin
            frame_error <= 1'b0;
        end
    end

endmodule
