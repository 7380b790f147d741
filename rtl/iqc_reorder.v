// Output reorder: returns the corrected beats of good blocks in their order.
//
// Each slot writes two lanes of one beat into every memory, the positive beat
// into one half of the memories and its mirror into the other. The even slot
// of a beat takes two free words, the lowest and the highest, and a table per
// block tag keeps the word of every beat. A block's beats are read from 13
// cycles after its blk_good, which frees their words, and a bad block's words
// are freed at its blk_abort. Only the newest block can be bad, and its words
// are the ones taken since its first slot.
module iqc_reorder (
    input              clk,
    input              scan_en,
    input              rst_n,

    input              y_valid,
    input      [4:0]   y_slot,
    input              y_tag,
    input      [175:0] y_pos,
    input      [175:0] y_mir,

    input              blk_good,
    input              blk_abort,
    input              blk_tag,

    output reg         bin_out_valid,
    output reg         bin_out_start,
    output reg [351:0] bin_out_data
);

    // Beats of the slot
    wire [3:0] pair = y_slot[4:1];
    wire [3:0] beat = pair[3] ? {pair[2:0], 1'b0} : {~pair[2:0], 1'b1};
    wire       even = ~y_slot[0];
    wire       first = y_valid & (y_slot == 5'd0);
    wire       take = y_valid & even;

    // Free words
    reg [31:0] in_use;
    reg [31:0] newest;
    reg        newest_tag;
    reg [4:0]  free_low;
    reg [4:0]  free_high;

    wire [31:0] free = ~in_use;

    integer i;

    always @(posedge clk) begin
        for (i = 31; i >= 0; i = i - 1) begin
            if (free[i]) begin
                free_low <= i[4:0];
            end
        end
        for (i = 0; i < 32; i = i + 1) begin
            if (free[i]) begin
                free_high <= i[4:0];
            end
        end
    end

    // Word addresses of the slot
    reg [4:0] addr_pos;
    reg [4:0] addr_mir;

    always @(posedge clk) begin
        if (take) begin
            addr_pos <= free_low;
            addr_mir <= free_high;
        end
    end

    wire [4:0] low_addr = even ? free_low : addr_mir;
    wire [4:0] high_addr = even ? free_high : addr_pos;

    // Word table per tag, positive beats and mirror beats
    reg [4:0] table_pos [0:31];
    reg [4:0] table_mir [0:31];

    always @(posedge clk) begin
        if (take) begin
            table_pos[{y_tag, beat}] <= free_low;
            table_mir[{y_tag, ~beat}] <= free_high;
        end
    end

    // Read sequence
    reg       wait_valid;
    reg [3:0] wait_count;
    reg       wait_tag;
    reg       look_valid;
    reg [4:0] look_beat;
    reg       look_tag;
    reg       rd_en;
    reg       rd_first;
    reg [4:0] rd_addr;

    wire start_look = wait_valid & (wait_count == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
        end else if (blk_good) begin
            wait_valid <= 1'b1;
        end else if (start_look) begin
            wait_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (blk_good) begin
            wait_count <= 4'd10;
            wait_tag <= blk_tag;
        end else if (wait_valid) begin
            wait_count <= wait_count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            look_valid <= 1'b0;
        end else if (start_look) begin
            look_valid <= 1'b1;
        end else if (look_beat == 5'd31) begin
            look_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_look) begin
            look_beat <= 5'd0;
            look_tag <= wait_tag;
        end else if (look_valid) begin
            look_beat <= look_beat + 5'd1;
        end
    end

    wire [4:0] look_index = {look_tag, look_beat[3:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
        end else begin
            rd_en <= look_valid;
        end
    end

    always @(posedge clk) begin
        rd_first <= look_beat == 5'd0;
        rd_addr <= look_beat[4] ? table_mir[look_index] : table_pos[look_index];
    end

    // Word ownership
    wire [31:0] taken = take ? ((32'd1 << free_low) | (32'd1 << free_high)) : 32'd0;
    wire [31:0] read = rd_en ? (32'd1 << rd_addr) : 32'd0;
    wire [31:0] newest_next = (first ? 32'd0 : newest) | taken;
    wire        newest_tag_next = first ? y_tag : newest_tag;
    wire        drop = blk_abort & (newest_tag_next == blk_tag);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_use <= 32'd0;
            newest <= 32'd0;
            newest_tag <= 1'b0;
        end else begin
            in_use <= (in_use | taken) & ~read & ~(drop ? newest_next : 32'd0);
            newest <= drop ? 32'd0 : newest_next;
            newest_tag <= newest_tag_next;
        end
    end

    // Memories, two output lanes each
    wire [351:0] rd_word;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_out
            wire [43:0] wr_word;
            wire [4:0]  wr_addr;

            // The top two bits are never written
            /* verilator lint_off UNUSEDSIGNAL */
            wire [45:0] rd_data;
            /* verilator lint_on UNUSEDSIGNAL */

            if (j < 4) begin : g_low
                assign wr_word = even ? y_pos[44*j+43:44*j] : y_mir[44*j+43:44*j];
                assign wr_addr = low_addr;
            end else begin : g_high
                // lane 2j from unit 15 - 2j, lane 2j + 1 from unit 14 - 2j
                localparam U_EVEN = 15 - 2 * j;
                localparam U_ODD = 14 - 2 * j;

                wire [43:0] y_pos_lanes = {y_pos[22*U_ODD+21:22*U_ODD], y_pos[22*U_EVEN+21:22*U_EVEN]};
                wire [43:0] y_mir_lanes = {y_mir[22*U_ODD+21:22*U_ODD], y_mir[22*U_EVEN+21:22*U_EVEN]};

                assign wr_word = even ? y_mir_lanes : y_pos_lanes;
                assign wr_addr = high_addr;
            end

            iqc_sram_32x46 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_data (rd_data),
                .wr_en   (y_valid),
                .wr_addr (wr_addr),
                .wr_data ({2'b00, wr_word}),
                .wr_mask ({2'b00, {44{1'b1}}})
            );

            assign rd_word[44*j+43:44*j] = rd_data[43:0];
        end
    endgenerate

    // Read register and output port register
    reg         out_taken;
    reg         out_first;
    reg         rr_valid;
    reg         rr_first;
    reg [351:0] rr_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_taken <= 1'b0;
            rr_valid <= 1'b0;
        end else begin
            out_taken <= rd_en;
            rr_valid <= out_taken;
        end
    end

    always @(posedge clk) begin
        out_first <= rd_first;
        rr_first <= out_first;
        if (out_taken) begin
            rr_data <= rd_word;
        end
    end

    // The data is cleared with the valid bit, also in the first reset cycle
    wire out_valid = rst_n & rr_valid;

    always @(posedge clk) begin
        bin_out_valid <= out_valid;
        bin_out_start <= out_valid & rr_first;
        bin_out_data <= out_valid ? rr_data : 352'd0;
    end

endmodule
