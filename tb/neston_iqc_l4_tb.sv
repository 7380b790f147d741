`timescale 1ns/1ps

// Top-level testbench of the four-lane part neston_iqc_l4; +test=NAME selects the run
module neston_iqc_l4_tb;

`define IQC_LANES 4
`include "iqc_bench.svh"
`include "iqc_tests.svh"

  neston_iqc_l4 dut (.*);

endmodule
