// 64 x 64 register file, one read and one write port on one clock.
// Each port's clock is gated by its own enable, since the macro draws its
// clock-pin energy on every edge whether the port is used or not.
module iqc_sram_64x64 (
    input         clk,
    input         scan_en,
    input         rd_en,
    input  [5:0]  rd_addr,
    output [63:0] rd_data,
    input         wr_en,
    input  [5:0]  wr_addr,
    input  [63:0] wr_data,
    input  [63:0] wr_mask
);

    wire read_clk;
    wire write_clk;

    iqc_clock_gate u_read_gate (
        .clk(clk),
        .enable(rd_en),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    iqc_clock_gate u_write_gate (
        .clk(clk),
        .enable(wr_en),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rdata_out (rd_data),
        .raddr_in  (rd_addr),
        .ren_in    (rd_en),
        .wdata_in  (wr_data),
        .waddr_in  (wr_addr),
        .wen_in    (wr_en),
        .wmask_in  (wr_mask),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

endmodule
