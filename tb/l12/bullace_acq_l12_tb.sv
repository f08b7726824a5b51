`timescale 1ns / 1ps

// Self-checking top-level testbench of bullace_acq_l12
module bullace_acq_l12_tb;

  localparam string CASE_FOLDER = "tests/cases_l12";

  `include "../acq_bench.svh"

  bullace_acq_l12 dut (.*);

endmodule
