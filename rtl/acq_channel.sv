// Compare stage of one group of lanes, placed in the middle of their SRAM
// row so that only one word per row travels to the detector. We register the
// group's results, pick the largest peak (lowest lane on a tie, as the
// detector does) in a pipelined tree, and pass on the winner's whole word
// with its real lane index. The group's first-path and window answers leave
// as one registered word each, and its done flag is delayed by the depth of
// the tree. The detector's first-path command and the crossings' window read
// pass one register here on their way to the group's lanes.
module acq_channel #(
  parameter int LANES = 4,
  parameter int FIRST_LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   start,
  input  logic                   abort,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][31:0] peak_mag,
  input  logic [LANES-1:0][8:0]  peak_lag,
  input  logic [LANES-1:0][31:0] noise_floor,
  input  logic [LANES-1:0]       saturated,
  input  logic [LANES-1:0]       fp_done,
  input  logic [LANES-1:0][8:0]  fp_lag,
  input  logic [LANES-1:0]       rd_valid,
  input  logic [LANES-1:0][31:0] rd_data,
  input  logic                   fp_start,
  input  logic [3:0]             fp_lane,
  input  logic [8:0]             fp_first_lag,
  input  logic [8:0]             fp_count,
  input  logic [39:0]            fp_threshold,
  input  logic                   rd_req,
  input  logic [3:0]             rd_lane,
  input  logic [8:0]             rd_lag,
  output logic                   lane_fp_start,
  output logic [3:0]             lane_fp_lane,
  output logic [8:0]             lane_fp_first_lag,
  output logic [8:0]             lane_fp_count,
  output logic [39:0]            lane_fp_threshold,
  output logic                   lane_rd_req,
  output logic [3:0]             lane_rd_lane,
  output logic [8:0]             lane_rd_lag,
  output logic                   channel_done,
  output logic [31:0]            channel_peak,
  output logic [8:0]             channel_lag,
  output logic [31:0]            channel_floor,
  output logic                   channel_saturated,
  output logic [3:0]             channel_lane,
  output logic                   channel_fp_done,
  output logic [8:0]             channel_fp_lag,
  output logic                   channel_rd_valid,
  output logic [31:0]            channel_rd_data
);

  `include "acq_tree_levels.svh"

  localparam int LEVELS = tree_levels(LANES);
  localparam int NODES = level_base(LEVELS + 1);
  localparam int DEPTH = LEVELS + 1;

  // The lane field of the result is four bits wide
  if (LANES < 1 || FIRST_LANE < 0 || FIRST_LANE + LANES > 16) begin : g_bad_group
    $error("acq_channel: lanes %0d to %0d do not fit a 4-bit lane index",
           FIRST_LANE, FIRST_LANE + LANES - 1);
  end

  logic channel_clk;

  // Command stage
  // These registers run on the free clock. A gate opened by fp_start or
  // rd_req would bring the long wire from the detector or the crossings back
  // onto a clock-gate enable, which is the path this stage removes.
  //
  // The lanes see both commands one cycle late. The detector and the
  // crossings wait for the answer flags and count no cycles, and a window
  // read seen while idle still ends long before the first broadcast lag of
  // a strobe in the same cycle. A first-path command in the cycle of abort is
  // dropped here. The lane sees abort a cycle before the copy and would
  // otherwise start a pass after the abort.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fp_start <= 1'b0;
      lane_rd_req   <= 1'b0;
    end else begin
      lane_fp_start <= fp_start & ~abort;
      lane_rd_req   <= rd_req;
    end
  end

  // The detector holds its fields from before fp_start until the next
  // acquisition, and the crossings change rd_lane and rd_lag only with
  // rd_req, so plain copies are right whenever the flags are.
  always_ff @(posedge clk) begin
    lane_fp_lane      <= fp_lane;
    lane_fp_first_lag <= fp_first_lag;
    lane_fp_count     <= fp_count;
    lane_fp_threshold <= fp_threshold;
    lane_rd_lane      <= rd_lane;
    lane_rd_lag       <= rd_lag;
  end

  // Tree nodes, level 0 being the group's results registered here
  logic [31:0] node_peak [NODES];
  logic [8:0]  node_lag [NODES];
  logic [31:0] node_floor [NODES];
  logic        node_saturated [NODES];
  logic [3:0]  node_lane [NODES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic [31:0] peak;
    logic [8:0]  lag;
    logic [31:0] floor;
    logic        clamped;

    always_ff @(posedge channel_clk) begin
      peak    <= peak_mag[lane];
      lag     <= peak_lag[lane];
      floor   <= noise_floor[lane];
      clamped <= saturated[lane];
    end

    assign node_peak[lane]      = peak;
    assign node_lag[lane]       = lag;
    assign node_floor[lane]     = floor;
    assign node_saturated[lane] = clamped;
    assign node_lane[lane]      = 4'(FIRST_LANE + lane);
  end

  // Comparison tree, each node carrying its winner's whole word
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int BELOW = level_base(level - 1);
    localparam int BASE = level_base(level);
    localparam int INPUTS = level_nodes(level - 1);

    for (genvar node = 0; node < level_nodes(level); node++) begin : g_node
      localparam int LEFT = BELOW + 2 * node;
      localparam int RIGHT = (2 * node + 1 < INPUTS) ? LEFT + 1 : LEFT;

      logic [31:0] peak;
      logic [8:0]  lag;
      logic [31:0] floor;
      logic        clamped;
      logic [3:0]  lane;
      logic        take_right;

      // the right input holds the higher lanes and must win strictly
      assign take_right = (RIGHT != LEFT) && (node_peak[RIGHT] > node_peak[LEFT]);

      always_ff @(posedge channel_clk) begin
        if (take_right) begin
          peak    <= node_peak[RIGHT];
          lag     <= node_lag[RIGHT];
          floor   <= node_floor[RIGHT];
          clamped <= node_saturated[RIGHT];
          lane    <= node_lane[RIGHT];
        end else begin
          peak    <= node_peak[LEFT];
          lag     <= node_lag[LEFT];
          floor   <= node_floor[LEFT];
          clamped <= node_saturated[LEFT];
          lane    <= node_lane[LEFT];
        end
      end

      assign node_peak[BASE + node]      = peak;
      assign node_lag[BASE + node]       = lag;
      assign node_floor[BASE + node]     = floor;
      assign node_saturated[BASE + node] = clamped;
      assign node_lane[BASE + node]      = lane;
    end
  end

  // Done chain and collected answers
  logic             group_done;
  logic             collect;
  logic [DEPTH-1:0] done_chain;
  logic             answer_fp_done;
  logic [8:0]       answer_fp_lag;
  logic             answer_rd_valid;
  logic [31:0]      answer_rd_data;
  logic             any_fp_done;
  logic [8:0]       any_fp_lag;
  logic             any_rd_valid;
  logic [31:0]      any_rd_data;

  // Lanes that were not asked answer 0, so an OR collects the answers.
  always_comb begin
    group_done   = 1'b1;
    any_fp_done  = 1'b0;
    any_fp_lag   = 9'd0;
    any_rd_valid = 1'b0;
    any_rd_data  = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_done   = group_done & lane_done[lane];
      any_fp_done  = any_fp_done | fp_done[lane];
      any_fp_lag   = any_fp_lag | fp_lag[lane];
      any_rd_valid = any_rd_valid | rd_valid[lane];
      any_rd_data  = any_rd_data | rd_data[lane];
    end
  end

  // The chain holds the group's done flag for as many edges as the word
  // takes through the tree, so the control never starts the detector on a
  // word that is still moving.
  assign collect = group_done & ~done_chain[DEPTH-1];

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_chain      <= '0;
      answer_fp_done  <= 1'b0;
      answer_rd_valid <= 1'b0;
    end else begin
      if (start || abort) begin
        done_chain <= '0;
      end else begin
        done_chain <= DEPTH'({done_chain, group_done});
      end
      answer_fp_done  <= any_fp_done & ~abort;
      answer_rd_valid <= any_rd_valid;
    end
  end

  always_ff @(posedge channel_clk) begin
    answer_fp_lag  <= any_fp_lag;
    answer_rd_data <= any_rd_data;
  end

  acq_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (start | abort | collect | any_fp_done | any_rd_valid
                  | answer_fp_done | answer_rd_valid),
    .test_enable (test_enable),
    .gated_clk   (channel_clk)
  );

  assign channel_done      = done_chain[DEPTH-1];
  assign channel_peak      = node_peak[NODES-1];
  assign channel_lag       = node_lag[NODES-1];
  assign channel_floor     = node_floor[NODES-1];
  assign channel_saturated = node_saturated[NODES-1];
  assign channel_lane      = node_lane[NODES-1];
  assign channel_fp_done   = answer_fp_done;
  assign channel_fp_lag    = answer_fp_done ? answer_fp_lag : '0;
  assign channel_rd_valid  = answer_rd_valid;
  assign channel_rd_data   = answer_rd_valid ? answer_rd_data : '0;

endmodule
