// Pairing buffer: positive and mirror beats of the last two blocks.
//
// Each beat is stored folded, so that unit u's lanes u and 15 - u sit side by
// side at word positions 2u and 2u + 1, and spread over seven 46-bit memories
// per half. A word address is the block tag and the beat within its half. One
// read fetches positive beat b and its mirror beat 31 - b into registers
// straight from the memories, and in the next cycle those registers swap the
// two lanes of every unit. Each unit thus finds its positive bin and its
// mirror bin at the same place in both slots of the beat.
module iqc_pair_buffer (
    input              clk,
    input              scan_en,

    input              beat_valid,
    input      [4:0]   beat_index,
    input              beat_tag,
    input      [319:0] beat_data,

    input              rd_en,
    input              rd_tag,
    input      [3:0]   rd_beat,
    output     [159:0] rd_pos,
    output     [159:0] rd_mir
);

    // Fold
    wire [321:0] wr_word;

    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_fold
            assign wr_word[40*u+19:40*u] = beat_data[20*u+19:20*u];
            assign wr_word[40*u+39:40*u+20] = beat_data[20*(15-u)+19:20*(15-u)];
        end
    endgenerate

    assign wr_word[321:320] = 2'b00;

    wire [321:0] wr_mask = {2'b00, {320{1'b1}}};

    // Addresses
    wire       wr_pos = beat_valid & ~beat_index[4];
    wire       wr_mir = beat_valid & beat_index[4];
    wire [4:0] wr_addr = {beat_tag, beat_index[3:0]};
    wire [4:0] rd_addr_pos = {rd_tag, rd_beat};
    wire [4:0] rd_addr_mir = {rd_tag, ~rd_beat};

    // Memories, whose top two bits are never written
    /* verilator lint_off UNUSEDSIGNAL */
    wire [321:0] pos_word;
    wire [321:0] mir_word;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_pos
            iqc_sram_32x46 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .rd_en   (rd_en),
                .rd_addr (rd_addr_pos),
                .rd_data (pos_word[46*k+45:46*k]),
                .wr_en   (wr_pos),
                .wr_addr (wr_addr),
                .wr_data (wr_word[46*k+45:46*k]),
                .wr_mask (wr_mask[46*k+45:46*k])
            );
        end

        for (k = 0; k < 7; k = k + 1) begin : g_mir
            iqc_sram_32x46 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .rd_en   (rd_en),
                .rd_addr (rd_addr_mir),
                .rd_data (mir_word[46*k+45:46*k]),
                .wr_en   (wr_mir),
                .wr_addr (wr_addr),
                .wr_data (wr_word[46*k+45:46*k]),
                .wr_mask (wr_mask[46*k+45:46*k])
            );
        end
    endgenerate

    // Read registers, which swap each unit's two lanes for the odd slot
    reg         rd_taken;
    reg         rd_swap;
    reg [319:0] pos_pairs;
    reg [319:0] mir_pairs;

    wire [319:0] pos_swapped;
    wire [319:0] mir_swapped;

    generate
        for (u = 0; u < 8; u = u + 1) begin : g_swap
            assign pos_swapped[40*u+39:40*u] = {pos_pairs[40*u+19:40*u], pos_pairs[40*u+39:40*u+20]};
            assign mir_swapped[40*u+39:40*u] = {mir_pairs[40*u+19:40*u], mir_pairs[40*u+39:40*u+20]};
            assign rd_pos[20*u+19:20*u] = pos_pairs[40*u+19:40*u];
            assign rd_mir[20*u+19:20*u] = mir_pairs[40*u+39:40*u+20];
        end
    endgenerate

    always @(posedge clk) begin
        rd_taken <= rd_en;
        rd_swap <= rd_taken;
    end

    always @(posedge clk) begin
        if (rd_taken) begin
            pos_pairs <= pos_word[319:0];
            mir_pairs <= mir_word[319:0];
        end else if (rd_swap) begin
            pos_pairs <= pos_swapped;
            mir_pairs <= mir_swapped;
        end
    end

endmodule
