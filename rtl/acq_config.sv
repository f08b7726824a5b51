// Configuration copy for one acquisition and the values derived from it
module acq_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          take,
  input  logic [12:0]   cfg_symbols,
  input  logic [7:0]    cfg_spacing,
  input  logic [3:0]    cfg_corr_shift,
  input  logic [7:0]    cfg_threshold_scale,
  input  logic [31:0]   cfg_detect_min,
  input  logic [7:0]    cfg_fp_window,
  input  logic [15:0]   cfg_noise_min,
  input  logic [253:0]  cfg_code,
  input  logic [15:0]   nb_offset_q,

  output logic [12:0]   symbols,
  output logic [3:0]    corr_shift,
  output logic [7:0]    threshold_scale,
  output logic [31:0]   detect_min,
  output logic [7:0]    fp_window,
  output logic [15:0]   noise_min,
  output logic [253:0]  code,
  output logic [7:0]    code_sum,
  output logic [6:0]    code_negatives,
  output logic [27:0]   rate_base,
  output logic [18:0]   rate_step
);

  // Copy of the fabric's held configuration. The path from it is a qualified
  // crossing, because take needs the synchronized enable, and the fabric
  // changes the held configuration only after the enable that it sends here
  // has been low for long enough that no start can follow it.
  logic        copy_clk;
  logic [7:0]  spacing;
  logic [15:0] offset;

  acq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    symbols         <= cfg_symbols;
    spacing         <= cfg_spacing;
    corr_shift      <= cfg_corr_shift;
    threshold_scale <= cfg_threshold_scale;
    detect_min      <= cfg_detect_min;
    fp_window       <= cfg_fp_window;
    noise_min       <= cfg_noise_min;
    code            <= cfg_code;
    offset          <= nb_offset_q;
  end

  // Derivation runs in the four cycles after the copy
  logic [3:0] take_delay;
  logic       derive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay <= '0;
    end else begin
      take_delay <= {take_delay[2:0], take};
    end
  end

  acq_clock_gate u_derive_gate (
    .clk         (clk),
    .enable      (|take_delay),
    .test_enable (test_enable),
    .gated_clk   (derive_clk)
  );

  // Code elements, counted apart as +1 (01) and -1 (11). Index 0 of each
  // count below is the +1 elements and index 1 the -1 elements.
  logic [1:0][127:0] element_found;

  always_comb begin
    element_found = '0;
    for (int element = 0; element < 127; element++) begin
      element_found[0][element] = code[2*element] & ~code[2*element+1];
      element_found[1][element] = code[2*element] & code[2*element+1];
    end
  end

  // counts of 8, then 32, then all elements
  logic [1:0][15:0][3:0] group_count;
  logic [1:0][3:0][5:0]  quarter_count;
  logic [1:0][6:0]       total_count;

  always_ff @(posedge derive_clk) begin
    for (int sign = 0; sign < 2; sign++) begin
      for (int group = 0; group < 16; group++) begin
        group_count[sign][group] <= count_ones(element_found[sign][8*group +: 8]);
      end

      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_count[sign][quarter] <= 6'(group_count[sign][4*quarter])
                                      + 6'(group_count[sign][4*quarter+1])
                                      + 6'(group_count[sign][4*quarter+2])
                                      + 6'(group_count[sign][4*quarter+3]);
      end

      total_count[sign] <= 7'(quarter_count[sign][0]) + 7'(quarter_count[sign][1])
                         + 7'(quarter_count[sign][2]) + 7'(quarter_count[sign][3]);
    end

    code_sum       <= {1'b0, total_count[0]} - {1'b0, total_count[1]};
    code_negatives <= total_count[1];
  end

  // Rates, as shift-and-add: 2,540 = 2,048 + 512 - 16 - 4 and
  // 1,270 = 1,024 + 256 - 8 - 2.
  logic signed [27:0] offset_wide;
  logic signed [27:0] base_high;
  logic signed [27:0] base_low;
  logic [18:0]        spacing_wide;
  logic [18:0]        step_high;
  logic [18:0]        step_low;

  assign offset_wide  = 28'(signed'(offset));
  assign spacing_wide = 19'(spacing);

  always_ff @(posedge derive_clk) begin
    base_high <= (offset_wide <<< 11) + (offset_wide <<< 9);
    base_low  <= (offset_wide <<< 4) + (offset_wide <<< 2);
    rate_base <= base_high - base_low;
    step_high <= (spacing_wide << 10) + (spacing_wide << 8);
    step_low  <= (spacing_wide << 3) + (spacing_wide << 1);
    rate_step <= step_high - step_low;
  end

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int position = 0; position < 8; position++) begin
      count_ones = count_ones + 4'(bits[position]);
    end
  endfunction

endmodule
