`timescale 1ns/1ps

// Top-level testbench of neston_iqc; +test=NAME selects the run
module neston_iqc_tb;

`include "iqc_bench.svh"
`include "iqc_tests.svh"

  neston_iqc dut (.*);

endmodule
