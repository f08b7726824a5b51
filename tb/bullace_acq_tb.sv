`timescale 1ns / 1ps

// Self-checking top-level testbench of bullace_acq
module bullace_acq_tb;

  localparam string CASE_FOLDER = "tests/cases";

  `include "acq_bench.svh"

  bullace_acq dut (.*);

endmodule
