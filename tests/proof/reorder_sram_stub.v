// Data-free stand-in for the reorder's memories
module iqc_sram_32x46 (
    input         clk,
    input         scan_en,
    input         rd_en,
    input  [4:0]  rd_addr,
    output [45:0] rd_data,
    input         wr_en,
    input  [4:0]  wr_addr,
    input  [45:0] wr_data,
    input  [45:0] wr_mask
);

    assign rd_data = 46'd0;

endmodule
