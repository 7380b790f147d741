// Coefficient store: two banks in four memories, zero fill, swap, readback.
//
// Word {bank, slot} of memory k holds the coefficients of units 2k and
// 2k + 1. After a core reset both banks are written with zeros in 64 cycles,
// and core_ready rises when that is done. A readback takes the next read of
// its slot from the active bank, the correction's or its own once the read
// port has been free long enough for any update write to have landed.
module iqc_coef_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         coef_rd_en,
    input  wire [4:0]   coef_rd_slot,
    output reg  [255:0] coef_rd_data,

    input  wire         upd_wr_en,
    input  wire [4:0]   upd_wr_slot,
    input  wire         upd_wr_bank,
    input  wire [255:0] upd_wr_data,
    input  wire         upd_swap,

    input  wire         rb_coef_req,
    input  wire [4:0]   rb_slot,
    input  wire [2:0]   rb_unit,
    output reg          rb_coef_ack,
    output wire [31:0]  rb_coef_data,

    output wire         core_ready
);

    // Zero fill, clocked only in reset and while it runs
    wire      fill_clk;
    reg       fill_busy;
    reg [5:0] fill_addr;

    iqc_clock_gate u_fill_gate (
        .clk(clk),
        .enable(~rst_n | fill_busy),
        .scan_en(scan_en),
        .gated_clk(fill_clk)
    );

    always @(posedge fill_clk) begin
        if (!rst_n) begin
            fill_busy <= 1'b1;
            fill_addr <= 6'd0;
        end else begin
            fill_addr <= fill_addr + 6'd1;
            if (fill_addr == 6'd63) begin
                fill_busy <= 1'b0;
            end
        end
    end

    assign core_ready = ~fill_busy;

    // Active bank
    reg bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank <= 1'b0;
        end else if (upd_swap) begin
            bank <= ~bank;
        end
    end

    // Readback. An update writes a slot three cycles after the correction
    // reads it, so an own read waits for three cycles without reads.
    reg       rb_pend;
    reg       rb_hit_q;
    reg [2:0] read_history;

    wire port_quiet = ~coef_rd_en & ~(|read_history);
    wire rb_read = rb_pend & port_quiet;
    wire rb_hit = rb_pend & (coef_rd_en ? (coef_rd_slot == rb_slot) : port_quiet);

    always @(posedge clk) begin
        if (!rst_n) begin
            rb_pend <= 1'b0;
            rb_hit_q <= 1'b0;
            rb_coef_ack <= 1'b0;
            read_history <= 3'd0;
        end else begin
            if (rb_coef_req) begin
                rb_pend <= 1'b1;
            end else if (rb_hit) begin
                rb_pend <= 1'b0;
            end
            rb_hit_q <= rb_hit;
            rb_coef_ack <= rb_hit_q;
            read_history <= {read_history[1:0], coef_rd_en};
        end
    end

    assign rb_coef_data = coef_rd_data[32*rb_unit +: 32];

    // Memories
    wire        rd_en = coef_rd_en | rb_read;
    wire [5:0]  rd_addr = {bank, coef_rd_en ? coef_rd_slot : rb_slot};
    wire        wr_en = fill_busy | upd_wr_en;
    wire [5:0]  wr_addr = fill_busy ? fill_addr : {upd_wr_bank, upd_wr_slot};
    wire [255:0] rd_data;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_mem
            iqc_sram_64x64 u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .rd_en(rd_en),
                .rd_addr(rd_addr),
                .rd_data(rd_data[64*k +: 64]),
                .wr_en(wr_en),
                .wr_addr(wr_addr),
                .wr_data(upd_wr_data[64*k +: 64] & {64{~fill_busy}}),
                .wr_mask({64{1'b1}})
            );
        end
    endgenerate

    always @(posedge clk) begin
        coef_rd_data <= rd_data;
    end

endmodule
