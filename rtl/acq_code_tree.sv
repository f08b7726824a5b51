// The code tree correlates the 127 ring taps with the code for I and Q, one
// lag a cycle. Each group of 16 taps is weighted and summed in two stages
// beside the ring, and the root adds the eight group sums and the half-step
// term in two more. A -1 element only inverts its tap, and the missing ones
// come back in that term as 2 x code_negatives.
module acq_code_tree #(
  // at least 4, and stages past the fourth only delay the result
  parameter int LATENCY = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [126:0][5:0]    tap_i,
  input  logic [126:0][5:0]    tap_q,
  input  logic                 tap_valid,
  input  logic [8:0]           tap_lag,
  input  logic                 tap_first,
  input  logic                 tap_last,
  input  logic [2:0]           tap_symbols,
  input  logic [253:0]         code,
  input  logic signed [7:0]    code_sum,
  input  logic [6:0]           code_negatives,
  output logic                 corr_valid,
  output logic [8:0]           corr_lag,
  output logic                 corr_first,
  output logic                 corr_last,
  output logic [13:0]          corr_i,
  output logic [13:0]          corr_q
);

  localparam int TAPS = 127;
  localparam int GROUPS = 8;
  localparam int GROUP_TAPS = 16;
  localparam int TAIL = LATENCY - 4;

  // sideband
  logic [LATENCY:1]      valid_stage;
  logic [LATENCY:1][8:0] lag_stage;
  logic [LATENCY:1]      first_stage;
  logic [LATENCY:1]      last_stage;
  logic [2:0]            symbols_stage1;
  logic [2:0]            symbols_stage2;

  // The clock stays open until the last valid lag has left the output.
  logic tree_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (tap_valid | (|valid_stage)),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:1], tap_valid};
    end
  end

  always_ff @(posedge tree_clk) begin
    lag_stage <= {lag_stage[LATENCY-1:1], tap_lag};
    first_stage <= {first_stage[LATENCY-1:1], tap_first};
    last_stage <= {last_stage[LATENCY-1:1], tap_last};
    symbols_stage1 <= tap_symbols;
    symbols_stage2 <= symbols_stage1;
  end

  // groups beside the ring
  logic signed [9:0] group_sum_i [GROUPS];
  logic signed [9:0] group_sum_q [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_TAP = GROUP_TAPS * g;
    localparam int USED_TAPS = (TAPS - FIRST_TAP < GROUP_TAPS) ? TAPS - FIRST_TAP : GROUP_TAPS;

    logic signed [5:0] term_i [GROUP_TAPS];
    logic signed [5:0] term_q [GROUP_TAPS];
    logic signed [7:0] quad_i [4];
    logic signed [7:0] quad_q [4];
    logic signed [9:0] sum_i;
    logic signed [9:0] sum_q;

    // The group keeps its own copy of its code elements, so that the
    // weighting never waits on wires from the configuration copy. The copy
    // runs on the free clock because the tree's own clock starts with the
    // first lag, and the code is static from the start strobe on.
    logic [2*USED_TAPS-1:0] group_code;

    always_ff @(posedge clk) begin
      group_code <= code[2*FIRST_TAP +: 2*USED_TAPS];
    end

    // weighting
    for (genvar t = 0; t < GROUP_TAPS; t++) begin : g_tap
      if (t < USED_TAPS) begin : g_weight
        localparam int TAP = FIRST_TAP + t;

        logic [5:0] invert;
        logic [5:0] nonzero;

        assign invert = {6{group_code[2*t+1]}};
        assign nonzero = {6{group_code[2*t]}};
        assign term_i[t] = (tap_i[TAP] ^ invert) & nonzero;
        assign term_q[t] = (tap_q[TAP] ^ invert) & nonzero;
      end else begin : g_unused
        assign term_i[t] = 6'sd0;
        assign term_q[t] = 6'sd0;
      end
    end

    // stage 1, four taps to a quad
    always_ff @(posedge tree_clk) begin
      for (int q = 0; q < 4; q++) begin
        quad_i[q] <= 8'(term_i[4*q]) + 8'(term_i[4*q+1])
                   + 8'(term_i[4*q+2]) + 8'(term_i[4*q+3]);
        quad_q[q] <= 8'(term_q[4*q]) + 8'(term_q[4*q+1])
                   + 8'(term_q[4*q+2]) + 8'(term_q[4*q+3]);
      end
    end

    // stage 2, quads to the group sum
    always_ff @(posedge tree_clk) begin
      sum_i <= 10'(quad_i[0]) + 10'(quad_i[1]) + 10'(quad_i[2]) + 10'(quad_i[3]);
      sum_q <= 10'(quad_q[0]) + 10'(quad_q[1]) + 10'(quad_q[2]) + 10'(quad_q[3]);
    end

    assign group_sum_i[g] = sum_i;
    assign group_sum_q[g] = sum_q;
  end

  // stage 3, root halves and the half-step term
  logic signed [11:0] half_i [2];
  logic signed [11:0] half_q [2];
  logic signed [13:0] correction;

  always_ff @(posedge tree_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_i[h] <= 12'(group_sum_i[4*h]) + 12'(group_sum_i[4*h+1])
                 + 12'(group_sum_i[4*h+2]) + 12'(group_sum_i[4*h+3]);
      half_q[h] <= 12'(group_sum_q[4*h]) + 12'(group_sum_q[4*h+1])
                 + 12'(group_sum_q[4*h+2]) + 12'(group_sum_q[4*h+3]);
    end
    correction <= signed'(14'(symbols_stage2) * 14'(code_sum))
                + signed'({6'd0, code_negatives, 1'b0});
  end

  // stage 4, R = 2 x sum + correction
  // The 14-bit sums may wrap on the way because R itself always fits.
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;
  logic [TAIL:0][13:0] result_i;
  logic [TAIL:0][13:0] result_q;

  assign total_i = 14'(half_i[0]) + 14'(half_i[1]);
  assign total_q = 14'(half_q[0]) + 14'(half_q[1]);

  // Stages past the fourth only delay the result.
  always_ff @(posedge tree_clk) begin
    for (int stage = TAIL; stage > 0; stage--) begin
      result_i[stage] <= result_i[stage-1];
      result_q[stage] <= result_q[stage-1];
    end
    result_i[0] <= (total_i <<< 1) + correction;
    result_q[0] <= (total_q <<< 1) + correction;
  end

  assign corr_valid = valid_stage[LATENCY];
  assign corr_lag = lag_stage[LATENCY];
  assign corr_first = first_stage[LATENCY];
  assign corr_last = last_stage[LATENCY];
  assign corr_i = result_i[TAIL];
  assign corr_q = result_q[TAIL];

endmodule
