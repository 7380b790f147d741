// Framing invariants of the reorder, behind the real bin input and slot
// sequencer
//
// The bin_in framing, core_ready, cfg_enable and the core reset are free.
// Every framing is legal input, and a free core_ready and reset cover more
// than the block can do. The reorder's memories are data-free stand-ins,
// because none of the checked signals depends on data or on the word table.
module reorder_framing (
    input wire clk,
    input wire rst_n,
    input wire core_ready,
    input wire cfg_enable,
    input wire bin_in_valid,
    input wire bin_in_start
);

    wire         blk_start;
    wire         blk_enable;
    wire         blk_good;
    wire         blk_abort;
    wire         blk_tag;
    wire         y_valid;
    wire [4:0]   y_slot;
    wire         y_tag;
    wire [175:0] y_pos;
    wire [175:0] y_mir;

    /* verilator lint_off PINCONNECTEMPTY */
    iqc_bin_input u_bin_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .core_ready        (core_ready),
        .cfg_enable        (cfg_enable),
        .bin_in_valid      (bin_in_valid),
        .bin_in_start      (bin_in_start),
        .bin_in_data       (320'd0),
        .blk_start         (blk_start),
        .blk_enable        (blk_enable),
        .blk_good          (blk_good),
        .blk_abort         (blk_abort),
        .blk_tag           (blk_tag),
        .beat_valid        (),
        .beat_index        (),
        .beat_data         (),
        .frame_error       (),
        .frame_error_clear (1'b0)
    );

    iqc_correction u_correction (
        .clk          (clk),
        .rst_n        (rst_n),
        .blk_start    (blk_start),
        .blk_enable   (blk_enable),
        .blk_tag      (blk_tag),
        .blk_abort    (blk_abort),
        .pb_rd_en     (),
        .pb_rd_tag    (),
        .pb_rd_beat   (),
        .pb_pos       (160'd0),
        .pb_mir       (160'd0),
        .coef_rd_en   (),
        .coef_rd_slot (),
        .coef_rd_data (256'd0),
        .y_valid      (y_valid),
        .y_slot       (y_slot),
        .y_enable     (),
        .y_tag        (y_tag),
        .y_pos        (y_pos),
        .y_mir        (y_mir)
    );

    iqc_reorder u_reorder (
        .clk           (clk),
        .scan_en       (1'b0),
        .rst_n         (rst_n),
        .y_valid       (y_valid),
        .y_slot        (y_slot),
        .y_tag         (y_tag),
        .y_pos         (y_pos),
        .y_mir         (y_mir),
        .blk_good      (blk_good),
        .blk_abort     (blk_abort),
        .blk_tag       (blk_tag),
        .bin_out_valid (),
        .bin_out_start (),
        .bin_out_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Power-up: the core reset is low at the first edge
    reg first_cycle = 1'b1;
    reg last_take;
    reg dropped;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        last_take <= u_reorder.take;
        if (u_reorder.take) begin
            dropped <= 1'b0;
        end else if (rst_n && u_reorder.drop) begin
            dropped <= 1'b1;
        end
    end

    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
            assume (!dropped);
        end
    end

    // The free words of a take are searched in the cycle before it, so two
    // takes never follow each other. After a drop, every read of the older
    // blocks is done before the next take, so no word that the drop freed
    // early is taken again before it is read. Without a drop, takes and
    // reads overlap, which the cut task must show.
    always @* begin
        if (!first_cycle) begin
`ifdef CUT
            reads_due_cut: assert (!(u_reorder.take &&
                                     (u_reorder.wait_valid || u_reorder.look_valid || u_reorder.rd_en)));
`else
            take_spacing: assert (!(u_reorder.take && last_take));
            reads_done:   assert (!(u_reorder.take && dropped &&
                                    (u_reorder.wait_valid || u_reorder.look_valid || u_reorder.rd_en)));
`endif
        end
    end

endmodule
