// neston-iqc: IQ-imbalance equalizer slice.
//
// Bins enter through the bin input into the pairing buffer, the correction
// pairs each bin with its mirror and applies the coefficients, and the
// reorder memory returns the corrected beats in their order 48 cycles after
// they arrived. The estimator and the update engine close the coefficient
// loop, and the register port on reg_clk reaches the core through the two
// crossings. The core reset passes two registers before it reaches the units.
module neston_iqc #(
    parameter EST_LANES = 8
) (
    input          core_clk,
    input          core_rst_n,
    input          reg_clk,
    input          reg_rst_n,

    input          bin_in_valid,
    input          bin_in_start,
    input  [319:0] bin_in_data,
    output         bin_out_valid,
    output         bin_out_start,
    output [351:0] bin_out_data,

    input          csr_req,
    input          csr_we,
    input  [15:0]  csr_addr,
    input  [31:0]  csr_wdata,
    output         csr_ack,
    output [31:0]  csr_rdata,

    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // Core reset distribution
    reg core_rst_q1;
    reg core_rst_q2;

    always @(posedge core_clk) begin
        core_rst_q1 <= core_rst_n;
        core_rst_q2 <= core_rst_q1;
    end

    wire rst_n = core_rst_q2;

    // Scan chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 16'd0;

    // Core configuration and status
    wire       cfg_enable;
    wire       cfg_freeze;
    wire [3:0] cfg_window;
    wire [3:0] cfg_step;
    wire       core_ready;
    wire       frame_error;
    wire       frame_error_clear;

    // Block events
    wire blk_start;
    wire blk_enable;
    wire blk_good;
    wire blk_abort;
    wire blk_tag;

    // Beats into the pairing buffer
    wire         beat_valid;
    wire [4:0]   beat_index;
    wire [319:0] beat_data;

    // Operands
    wire         pb_rd_en;
    wire         pb_rd_tag;
    wire [3:0]   pb_rd_beat;
    wire [159:0] pb_pos;
    wire [159:0] pb_mir;
    wire         coef_rd_en;
    wire [4:0]   coef_rd_slot;
    wire [255:0] coef_rd_data;

    // Corrected pairs
    wire         y_valid;
    wire [4:0]   y_slot;
    wire         y_enable;
    wire         y_tag;
    wire [175:0] y_pos;
    wire [175:0] y_mir;

    // Window sums and coefficient writes
    wire         sum_valid;
    wire [4:0]   sum_slot;
    wire [367:0] sum_corr;
    wire [367:0] sum_pow;
    wire         win_last;
    wire         upd_wr_en;
    wire [4:0]   upd_wr_slot;
    wire         upd_wr_bank;
    wire [255:0] upd_wr_data;
    wire         upd_swap;

    // Readback
    wire        rb_coef_req;
    wire        rb_acc_req;
    wire [4:0]  rb_slot;
    wire [2:0]  rb_unit;
    wire [1:0]  rb_field;
    wire        rb_coef_ack;
    wire [31:0] rb_coef_data;
    wire        rb_acc_ack;
    wire [31:0] rb_acc_data;

    // Crossings
    wire        config_req;
    wire        config_ack;
    wire        config_enable;
    wire        config_freeze;
    wire [3:0]  config_window;
    wire [3:0]  config_step;
    wire        access_req;
    wire        access_ack;
    wire [10:0] access_addr;
    wire        access_write;
    wire        access_clear;
    wire [31:0] access_rdata;

    // Data path
    iqc_bin_input u_bin_input (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .core_ready        (core_ready),
        .cfg_enable        (cfg_enable),
        .bin_in_valid      (bin_in_valid),
        .bin_in_start      (bin_in_start),
        .bin_in_data       (bin_in_data),
        .blk_start         (blk_start),
        .blk_enable        (blk_enable),
        .blk_good          (blk_good),
        .blk_abort         (blk_abort),
        .blk_tag           (blk_tag),
        .beat_valid        (beat_valid),
        .beat_index        (beat_index),
        .beat_data         (beat_data),
        .frame_error       (frame_error),
        .frame_error_clear (frame_error_clear)
    );

    iqc_pair_buffer u_pair_buffer (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_tag   (blk_tag),
        .beat_data  (beat_data),
        .rd_en      (pb_rd_en),
        .rd_tag     (pb_rd_tag),
        .rd_beat    (pb_rd_beat),
        .rd_pos     (pb_pos),
        .rd_mir     (pb_mir)
    );

    iqc_correction u_correction (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .blk_start    (blk_start),
        .blk_enable   (blk_enable),
        .blk_tag      (blk_tag),
        .blk_abort    (blk_abort),
        .pb_rd_en     (pb_rd_en),
        .pb_rd_tag    (pb_rd_tag),
        .pb_rd_beat   (pb_rd_beat),
        .pb_pos       (pb_pos),
        .pb_mir       (pb_mir),
        .coef_rd_en   (coef_rd_en),
        .coef_rd_slot (coef_rd_slot),
        .coef_rd_data (coef_rd_data),
        .y_valid      (y_valid),
        .y_slot       (y_slot),
        .y_enable     (y_enable),
        .y_tag        (y_tag),
        .y_pos        (y_pos),
        .y_mir        (y_mir)
    );

    iqc_reorder u_reorder (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .rst_n         (rst_n),
        .y_valid       (y_valid),
        .y_slot        (y_slot),
        .y_tag         (y_tag),
        .y_pos         (y_pos),
        .y_mir         (y_mir),
        .blk_good      (blk_good),
        .blk_abort     (blk_abort),
        .blk_tag       (blk_tag),
        .bin_out_valid (bin_out_valid),
        .bin_out_start (bin_out_start),
        .bin_out_data  (bin_out_data)
    );

    // Coefficient loop
    iqc_coef_store u_coef_store (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .coef_rd_en   (coef_rd_en),
        .coef_rd_slot (coef_rd_slot),
        .coef_rd_data (coef_rd_data),
        .upd_wr_en    (upd_wr_en),
        .upd_wr_slot  (upd_wr_slot),
        .upd_wr_bank  (upd_wr_bank),
        .upd_wr_data  (upd_wr_data),
        .upd_swap     (upd_swap),
        .rb_coef_req  (rb_coef_req),
        .rb_slot      (rb_slot),
        .rb_unit      (rb_unit),
        .rb_coef_ack  (rb_coef_ack),
        .rb_coef_data (rb_coef_data),
        .core_ready   (core_ready)
    );

    iqc_estimator #(
        .EST_LANES (EST_LANES)
    ) u_estimator (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .cfg_window  (cfg_window),
        .blk_start   (blk_start),
        .blk_enable  (blk_enable),
        .blk_abort   (blk_abort),
        .blk_tag     (blk_tag),
        .y_valid     (y_valid),
        .y_slot      (y_slot),
        .y_enable    (y_enable),
        .y_tag       (y_tag),
        .y_pos       (y_pos),
        .y_mir       (y_mir),
        .sum_valid   (sum_valid),
        .sum_slot    (sum_slot),
        .sum_corr    (sum_corr),
        .sum_pow     (sum_pow),
        .win_last    (win_last),
        .rb_acc_req  (rb_acc_req),
        .rb_slot     (rb_slot),
        .rb_unit     (rb_unit),
        .rb_field    (rb_field),
        .rb_acc_ack  (rb_acc_ack),
        .rb_acc_data (rb_acc_data)
    );

    iqc_update u_update (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_step     (cfg_step),
        .cfg_freeze   (cfg_freeze),
        .blk_start    (blk_start),
        .blk_enable   (blk_enable),
        .blk_abort    (blk_abort),
        .win_last     (win_last),
        .sum_valid    (sum_valid),
        .sum_slot     (sum_slot),
        .sum_corr     (sum_corr),
        .sum_pow      (sum_pow),
        .coef_rd_en   (coef_rd_en),
        .coef_rd_slot (coef_rd_slot),
        .coef_rd_data (coef_rd_data),
        .upd_wr_en    (upd_wr_en),
        .upd_wr_slot  (upd_wr_slot),
        .upd_wr_bank  (upd_wr_bank),
        .upd_wr_data  (upd_wr_data),
        .upd_swap     (upd_swap)
    );

    // Register port and crossings
    iqc_csr #(
        .EST_LANES (EST_LANES)
    ) u_csr (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .config_req    (config_req),
        .config_ack    (config_ack),
        .config_enable (config_enable),
        .config_freeze (config_freeze),
        .config_window (config_window),
        .config_step   (config_step),
        .access_req    (access_req),
        .access_ack    (access_ack),
        .access_addr   (access_addr),
        .access_write  (access_write),
        .access_clear  (access_clear),
        .access_rdata  (access_rdata),
        .core_ready    (core_ready)
    );

    iqc_cdc_config u_cdc_config (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .config_req    (config_req),
        .config_enable (config_enable),
        .config_freeze (config_freeze),
        .config_window (config_window),
        .config_step   (config_step),
        .config_ack    (config_ack),
        .cfg_enable    (cfg_enable),
        .cfg_freeze    (cfg_freeze),
        .cfg_window    (cfg_window),
        .cfg_step      (cfg_step)
    );

    iqc_cdc_access u_cdc_access (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .core_ready        (core_ready),
        .access_req        (access_req),
        .access_addr       (access_addr),
        .access_write      (access_write),
        .access_clear      (access_clear),
        .access_ack        (access_ack),
        .access_rdata      (access_rdata),
        .frame_error       (frame_error),
        .frame_error_clear (frame_error_clear),
        .upd_swap          (upd_swap),
        .blk_abort         (blk_abort),
        .rb_coef_req       (rb_coef_req),
        .rb_acc_req        (rb_acc_req),
        .rb_slot           (rb_slot),
        .rb_unit           (rb_unit),
        .rb_field          (rb_field),
        .rb_coef_ack       (rb_coef_ack),
        .rb_coef_data      (rb_coef_data),
        .rb_acc_ack        (rb_acc_ack),
        .rb_acc_data       (rb_acc_data)
    );

endmodule
