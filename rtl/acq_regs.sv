// Register map, reset values and the refusal rules of the fabric registers.
// acq_ahb presents one access in the first cycle of its data phase, and we
// answer in that cycle with an error or read data, or flag a window read.
// Configuration and result registers and the configuration held for the
// sample domain sit behind their own clock gates.
module acq_regs #(
  parameter int LANES = 14
) (
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,
  input  logic                  test_enable,

  input  logic                  access,
  input  logic [15:0]           address,
  input  logic                  write,
  input  logic [31:0]           write_data,
  input  logic                  size_ok,
  output logic                  error,
  output logic [31:0]           read_data,
  output logic                  window,

  input  logic                  status_running,
  input  logic                  status_busy,
  input  logic                  sample_in_reset,
  input  logic                  status_update,
  input  logic [63:0]           status_word,
  input  logic [31:0]           status_noise,
  input  logic [LANES-1:0][8:0] status_offset,

  output logic                  ctrl_enable,
  output logic [12:0]           cfg_symbols,
  output logic [7:0]            cfg_spacing,
  output logic [3:0]            cfg_corr_shift,
  output logic [7:0]            cfg_threshold_scale,
  output logic [31:0]           cfg_detect_min,
  output logic [7:0]            cfg_fp_window,
  output logic [15:0]           cfg_noise_min,
  output logic [253:0]          cfg_code
);

  localparam logic [15:0] ADDRESS_CTRL            = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0004;
  localparam logic [15:0] ADDRESS_SYMBOLS         = 16'h0008;
  localparam logic [15:0] ADDRESS_SPACING         = 16'h000C;
  localparam logic [15:0] ADDRESS_CORR_SHIFT      = 16'h0010;
  localparam logic [15:0] ADDRESS_THRESHOLD_SCALE = 16'h0014;
  localparam logic [15:0] ADDRESS_DETECT_MIN      = 16'h0018;
  localparam logic [15:0] ADDRESS_FP_WINDOW       = 16'h001C;
  localparam logic [15:0] ADDRESS_NOISE_MIN       = 16'h0020;
  localparam logic [15:0] ADDRESS_INFO            = 16'h0024;
  localparam logic [15:0] ADDRESS_RESULT_LO       = 16'h0040;
  localparam logic [15:0] ADDRESS_RESULT_HI       = 16'h0044;
  localparam logic [15:0] ADDRESS_NOISE_FLOOR     = 16'h0048;

  logic [63:0]           result_word;
  logic [31:0]           noise_floor;
  logic [LANES-1:0][8:0] lane_offset;

  // Address decode
  logic [15:0] word_address;
  logic        aligned;
  logic        window_area;
  logic [3:0]  window_lane;
  logic [8:0]  window_lag;
  logic [3:0]  offset_lane;
  logic [2:0]  code_index;
  logic        offset_area;
  logic        code_area;

  assign word_address = {address[15:2], 2'b00};
  assign aligned      = address[1:0] == 2'b00;
  assign window_area  = address[15];
  assign window_lane  = address[14:11];
  assign window_lag   = address[10:2];
  assign offset_area  = address[15:6] == 10'h002;
  assign offset_lane  = address[5:2];
  assign code_area    = address[15:5] == 11'h008;
  assign code_index   = address[4:2];

  logic mapped;
  logic read_only;
  logic configuration;
  logic is_ctrl;
  logic is_symbols;

  always_comb begin
    mapped        = 1'b1;
    read_only     = 1'b0;
    configuration = 1'b0;
    case (word_address)
      ADDRESS_CTRL: begin
      end
      ADDRESS_STATUS,
      ADDRESS_INFO,
      ADDRESS_RESULT_LO,
      ADDRESS_RESULT_HI,
      ADDRESS_NOISE_FLOOR: begin
        read_only = 1'b1;
      end
      ADDRESS_SYMBOLS,
      ADDRESS_SPACING,
      ADDRESS_CORR_SHIFT,
      ADDRESS_THRESHOLD_SCALE,
      ADDRESS_DETECT_MIN,
      ADDRESS_FP_WINDOW,
      ADDRESS_NOISE_MIN: begin
        configuration = 1'b1;
      end
      default: begin
        if (offset_area) begin
          mapped    = {28'd0, offset_lane} < LANES;
          read_only = 1'b1;
        end else if (code_area) begin
          configuration = 1'b1;
        end else if (window_area) begin
          mapped    = {28'd0, window_lane} < LANES && window_lag <= 9'd507;
          read_only = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign is_ctrl    = word_address == ADDRESS_CTRL;
  assign is_symbols = word_address == ADDRESS_SYMBOLS;

  // Registers as written and read back. The sample domain takes its copy
  // from the held copy below instead.
  logic         reg_enable;
  logic [12:0]  reg_symbols;
  logic [7:0]   reg_spacing;
  logic [3:0]   reg_corr_shift;
  logic [7:0]   reg_threshold_scale;
  logic [31:0]  reg_detect_min;
  logic [7:0]   reg_fp_window;
  logic [15:0]  reg_noise_min;
  logic [253:0] reg_code;

  // Refusal rules
  logic running;
  logic symbols_range_ok;
  logic refused;
  logic accepted_write;

  assign running          = status_running && !sample_in_reset;
  assign symbols_range_ok = write_data[12:0] >= 13'd16 && write_data[12:0] <= 13'd4096;

  always_comb begin
    refused = !size_ok || !aligned || !mapped;
    if (write) begin
      if (read_only) begin
        refused = 1'b1;
      end
      if (configuration && (reg_enable || running)) begin
        refused = 1'b1;
      end
      if (is_symbols && !symbols_range_ok) begin
        refused = 1'b1;
      end
      if (is_ctrl && write_data[0] && sample_in_reset) begin
        refused = 1'b1;
      end
    end
  end

  assign error          = access && refused;
  assign window         = access && !refused && !write && window_area;
  assign accepted_write = access && write && !refused;

  // Write group
  // The gate opens on every write, refused or not, to keep hwdata off its enable.
  logic write_clk;

  acq_clock_gate u_write_gate (
    .clk         (clk_fabric),
    .enable      (access && write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      reg_enable          <= 1'b0;
      reg_symbols         <= 13'd64;
      reg_spacing         <= 8'd40;
      reg_corr_shift      <= 4'd2;
      reg_threshold_scale <= 8'd192;
      reg_detect_min      <= 32'd256;
      reg_fp_window       <= 8'd64;
      reg_noise_min       <= 16'd1;
      reg_code            <= '0;
    end else if (accepted_write) begin
      case (word_address)
        ADDRESS_CTRL:            reg_enable          <= write_data[0];
        ADDRESS_SYMBOLS:         reg_symbols         <= write_data[12:0];
        ADDRESS_SPACING:         reg_spacing         <= write_data[7:0];
        ADDRESS_CORR_SHIFT:      reg_corr_shift      <= write_data[3:0];
        ADDRESS_THRESHOLD_SCALE: reg_threshold_scale <= write_data[7:0];
        ADDRESS_DETECT_MIN:      reg_detect_min      <= write_data;
        ADDRESS_FP_WINDOW:       reg_fp_window       <= write_data[7:0];
        ADDRESS_NOISE_MIN:       reg_noise_min       <= write_data[15:0];
        default: begin
          for (int word = 0; word < 7; word++) begin
            if (code_area && code_index == 3'(word)) begin
              reg_code[32*word +: 32] <= write_data;
            end
          end
          if (code_area && code_index == 3'd7) begin
            reg_code[253:224] <= write_data[29:0];
          end
        end
      endcase
    end
  end

  // Enable and configuration to the sample domain
  //
  // The fabric reset clears the registers above at once, while the sample
  // domain sees it only when the falling enable has passed its synchronizer,
  // and may start an acquisition and copy the configuration meanwhile. So the
  // sample domain copies a held configuration that no reset clears. It follows
  // the registers only after the enable sent to the sample domain has been low
  // for four cycles clear of the fabric reset, when the enable's fall has
  // passed the synchronizer and the start that follows it, and the enable is
  // sent again only then, in the same cycle as the last change of the copy.
  logic [3:0] quiet;
  logic       settled;
  logic       held_clk;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      quiet       <= '0;
      ctrl_enable <= 1'b0;
    end else begin
      quiet       <= ctrl_enable ? '0 : {quiet[2:0], 1'b1};
      ctrl_enable <= reg_enable && (ctrl_enable || settled);
    end
  end

  assign settled = quiet[3];

  acq_clock_gate u_held_gate (
    .clk         (clk_fabric),
    .enable      (settled),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (settled) begin
      cfg_symbols         <= reg_symbols;
      cfg_spacing         <= reg_spacing;
      cfg_corr_shift      <= reg_corr_shift;
      cfg_threshold_scale <= reg_threshold_scale;
      cfg_detect_min      <= reg_detect_min;
      cfg_fp_window       <= reg_fp_window;
      cfg_noise_min       <= reg_noise_min;
      cfg_code            <= reg_code;
    end
  end

  // Result group
  logic result_clk;

  acq_clock_gate u_result_gate (
    .clk         (clk_fabric),
    .enable      (status_update),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      result_word <= '0;
      noise_floor <= '0;
      lane_offset <= '0;
    end else if (status_update) begin
      result_word <= status_word;
      noise_floor <= status_noise;
      lane_offset <= status_offset;
    end
  end

  // Read data
  logic [255:0]     code_padded;
  logic [15:0][8:0] offset_table;

  assign code_padded = {2'b00, reg_code};

  always_comb begin
    offset_table            = '0;
    offset_table[LANES-1:0] = lane_offset;
  end

  always_comb begin
    read_data = '0;
    case (word_address)
      ADDRESS_CTRL:            read_data[0]     = reg_enable;
      ADDRESS_STATUS: begin
        read_data[0]    = running;
        read_data[1]    = status_busy && !sample_in_reset;
        read_data[2]    = sample_in_reset;
        read_data[3]    = result_word[22];
        read_data[15:8] = result_word[31:24];
      end
      ADDRESS_SYMBOLS:         read_data[12:0]  = reg_symbols;
      ADDRESS_SPACING:         read_data[7:0]   = reg_spacing;
      ADDRESS_CORR_SHIFT:      read_data[3:0]   = reg_corr_shift;
      ADDRESS_THRESHOLD_SCALE: read_data[7:0]   = reg_threshold_scale;
      ADDRESS_DETECT_MIN:      read_data        = reg_detect_min;
      ADDRESS_FP_WINDOW:       read_data[7:0]   = reg_fp_window;
      ADDRESS_NOISE_MIN:       read_data[15:0]  = reg_noise_min;
      ADDRESS_INFO:            read_data[3:0]   = 4'(LANES);
      ADDRESS_RESULT_LO:       read_data        = result_word[31:0];
      ADDRESS_RESULT_HI:       read_data        = result_word[63:32];
      ADDRESS_NOISE_FLOOR:     read_data        = noise_floor;
      default: begin
        if (offset_area) begin
          read_data[8:0] = offset_table[offset_lane];
        end else if (code_area) begin
          read_data = code_padded[32*code_index +: 32];
        end
      end
    endcase
  end

endmodule
