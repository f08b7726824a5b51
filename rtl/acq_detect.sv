// On start we register every lane's results (or one word for each group of
// lanes, from its compare stage), and a pipelined tree picks the largest peak
// with the lowest index winning a tie. The winner's floor gives the threshold
// and DETECTED. A detected peak sends the first-path command to that lane,
// and the result is offered once the lane has answered.
module acq_detect #(
  parameter int LANES = 12,
  parameter bit GROUP_WORDS = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   start,
  input  logic                   abort,
  input  logic [31:0]            detect_min,
  input  logic [7:0]             threshold_scale,
  input  logic [7:0]             fp_window,
  input  logic [LANES-1:0][31:0] peak_mag,
  input  logic [LANES-1:0][8:0]  peak_lag,
  input  logic [LANES-1:0][31:0] noise_floor,
  input  logic [LANES-1:0]       saturated,
  input  logic [LANES-1:0][3:0]  word_lane,
  output logic                   fp_start,
  output logic [3:0]             fp_lane,
  output logic [8:0]             fp_first_lag,
  output logic [8:0]             fp_count,
  output logic [39:0]            fp_threshold,
  input  logic [LANES-1:0]       fp_done,
  input  logic [LANES-1:0][8:0]  fp_lag,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data,
  output logic [31:0]            result_noise,
  output logic                   holding
);

  `include "acq_tree_levels.svh"

  localparam int LEVELS = tree_levels(LANES);
  localparam int NODES = level_base(LEVELS + 1);

  logic detect_clk;
  logic detect_enable;

  // Lane results, registered before any logic
  logic [31:0] captured_peak [LANES];
  logic [8:0]  captured_lag [LANES];
  logic [31:0] captured_floor [LANES];
  logic        captured_saturated [LANES];
  logic        captured_fp_done [LANES];
  logic [8:0]  captured_fp_lag [LANES];

  always_ff @(posedge detect_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      captured_peak[lane]      <= peak_mag[lane];
      captured_lag[lane]       <= peak_lag[lane];
      captured_floor[lane]     <= noise_floor[lane];
      captured_saturated[lane] <= saturated[lane];
      captured_fp_done[lane]   <= fp_done[lane];
      captured_fp_lag[lane]    <= fp_lag[lane];
    end
  end

  // Comparison tree, level 0 being the captured peaks
  logic [31:0] node_peak [NODES];
  logic [3:0]  node_index [NODES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign node_peak[lane]  = captured_peak[lane];
    assign node_index[lane] = 4'(lane);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int BELOW = level_base(level - 1);
    localparam int BASE = level_base(level);
    localparam int INPUTS = level_nodes(level - 1);

    for (genvar node = 0; node < level_nodes(level); node++) begin : g_node
      localparam int LEFT = BELOW + 2 * node;

      logic [31:0] peak;
      logic [3:0]  index;

      if (2 * node + 1 < INPUTS) begin : g_pair
        // the right input holds the higher lanes and must win strictly
        always_ff @(posedge detect_clk) begin
          if (node_peak[LEFT + 1] > node_peak[LEFT]) begin
            peak  <= node_peak[LEFT + 1];
            index <= node_index[LEFT + 1];
          end else begin
            peak  <= node_peak[LEFT];
            index <= node_index[LEFT];
          end
        end
      end else begin : g_single
        always_ff @(posedge detect_clk) begin
          peak  <= node_peak[LEFT];
          index <= node_index[LEFT];
        end
      end

      assign node_peak[BASE + node]  = peak;
      assign node_index[BASE + node] = index;
    end
  end

  // Stage valids
  logic              capture_valid;
  logic [LEVELS:1]   tree_valid;
  logic              select_valid;
  logic              product_valid;
  logic              threshold_valid;
  logic              fp_waiting;
  logic              fp_answer;

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      tree_valid      <= '0;
      select_valid    <= 1'b0;
      product_valid   <= 1'b0;
      threshold_valid <= 1'b0;
    end else begin
      capture_valid   <= start & ~abort;
      tree_valid      <= {tree_valid[LEVELS-1:1], capture_valid} & {LEVELS{~abort}};
      select_valid    <= tree_valid[LEVELS] & ~abort;
      product_valid   <= select_valid & ~abort;
      threshold_valid <= product_valid & ~abort;
    end
  end

  // Words from the compare stages carry the lane that won in their group,
  // and the winning word's lane goes into the result.
  logic [3:0] winner_lane;

  if (GROUP_WORDS) begin : g_group_lanes
    logic [3:0] captured_lane [LANES];

    always_ff @(posedge detect_clk) begin
      for (int word = 0; word < LANES; word++) begin
        captured_lane[word] <= word_lane[word];
      end
    end

    always_comb begin
      winner_lane = captured_lane[0];
      for (int word = 1; word < LANES; word++) begin
        if (node_index[NODES-1] == 4'(word)) begin
          winner_lane = captured_lane[word];
        end
      end
    end
  end else begin : g_lanes
    assign winner_lane = node_index[NODES-1];
  end

  // Best lane
  logic [3:0]  best_index;
  logic [31:0] best_peak;
  logic [8:0]  best_lag;
  logic [31:0] best_floor;
  logic        best_saturated;

  always_ff @(posedge detect_clk) begin
    if (tree_valid[LEVELS]) begin
      best_index     <= winner_lane;
      best_peak      <= node_peak[NODES-1];
      for (int lane = 0; lane < LANES; lane++) begin
        if (node_index[NODES-1] == 4'(lane)) begin
          best_lag       <= captured_lag[lane];
          best_floor     <= captured_floor[lane];
          best_saturated <= captured_saturated[lane];
        end
      end
    end
  end

  // Threshold T = floor x THRESHOLD_SCALE in two stages
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic        above_minimum;
  logic [9:0]  window_start;

  assign window_start = {1'b0, best_lag} - {2'b0, fp_window};

  always_ff @(posedge detect_clk) begin
    if (select_valid) begin
      product_low   <= best_floor * threshold_scale[3:0];
      product_high  <= best_floor * threshold_scale[7:4];
      above_minimum <= best_peak > detect_min;
      fp_first_lag  <= window_start[9] ? 9'(window_start + 10'd508) : window_start[8:0];
      fp_count      <= {1'b0, fp_window} + 9'd1;
    end
    if (product_valid) begin
      fp_threshold <= {4'd0, product_low} + {product_high, 4'd0};
    end
  end

  assign fp_lane = best_index;

  // Decision, first path and result
  logic       detected;
  logic [8:0] first_path;
  logic       passed;
  logic       lane_answered;
  logic [8:0] answered_lag;

  assign passed = {4'd0, best_peak, 4'd0} > fp_threshold;

  // Lanes that were not commanded drive 0
  always_comb begin
    lane_answered = 1'b0;
    answered_lag  = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_answered = lane_answered | captured_fp_done[lane];
      answered_lag  = answered_lag | captured_fp_lag[lane];
    end
  end

  assign fp_answer = fp_waiting & lane_answered;

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_start     <= 1'b0;
      fp_waiting   <= 1'b0;
      result_valid <= 1'b0;
      holding      <= 1'b0;
    end else if (abort) begin
      fp_start     <= 1'b0;
      fp_waiting   <= 1'b0;
      result_valid <= 1'b0;
      holding      <= 1'b0;
    end else begin
      fp_start <= threshold_valid & above_minimum & passed;
      if (threshold_valid) begin
        fp_waiting <= above_minimum & passed;
      end else if (fp_answer) begin
        fp_waiting <= 1'b0;
      end
      if (threshold_valid) begin
        result_valid <= ~(above_minimum & passed);
      end else if (fp_answer) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (start) begin
        holding <= 1'b1;
      end else if (result_valid && result_ready) begin
        holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge detect_clk) begin
    if (threshold_valid) begin
      detected   <= above_minimum & passed;
      first_path <= best_lag;
    end else if (fp_answer) begin
      first_path <= answered_lag;
    end
  end

  assign result_data  = {best_peak, 8'd0, best_saturated, detected, best_index, best_lag, first_path};
  assign result_noise = best_floor;

  // Clock gate
  assign detect_enable = start | abort | capture_valid | (|tree_valid)
                       | select_valid | product_valid | threshold_valid
                       | fp_start | fp_waiting | (result_valid & result_ready);

  acq_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (detect_enable),
    .test_enable (test_enable),
    .gated_clk   (detect_clk)
  );

endmodule
