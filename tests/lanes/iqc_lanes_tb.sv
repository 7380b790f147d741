`timescale 1ns/1ps

// The top-level testbench around a block with fewer estimator lanes (LANES)
module iqc_lanes_tb;

`define IQC_LANES `LANES
`include "iqc_bench.svh"
`include "iqc_tests.svh"

  neston_iqc #(.EST_LANES(`LANES)) dut (.*);

endmodule
