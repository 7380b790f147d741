// 32 x 46 register file, one read and one write port on one clock.
module iqc_sram_32x46 (
    input         clk,
    input         rd_en,
    input  [4:0]  rd_addr,
    output [45:0] rd_data,
    input         wr_en,
    input  [4:0]  wr_addr,
    input  [45:0] wr_data,
    input  [45:0] wr_mask
);

    fakeregfile_32x46 u_macro (
        .rdata_out (rd_data),
        .raddr_in  (rd_addr),
        .ren_in    (rd_en),
        .wdata_in  (wr_data),
        .waddr_in  (wr_addr),
        .wen_in    (wr_en),
        .wmask_in  (wr_mask),
        .rclk      (clk),
        .wclk      (clk)
    );

endmodule
