// Body of the Bullace-ACQ tops

  // one broadcast copy for each row of SRAMs in the floorplan
  localparam int ROWS = (LANES + LANES_PER_ROW - 1) / LANES_PER_ROW;

  // With compare stages the detector sees one word for each group of lanes
  localparam int GROUPS = (GROUP_LANES > 0) ? (LANES + GROUP_LANES - 1) / GROUP_LANES : 0;
  localparam int WORDS = (GROUP_LANES > 0) ? GROUPS : LANES;

  // The detector's tree needs two words at least
  if (GROUP_LANES < 0 || (GROUP_LANES > 0 && GROUPS < 2)) begin : g_bad_groups
    $error("GROUP_LANES %0d must be 0 or give two groups of the %0d lanes at least",
           GROUP_LANES, LANES);
  end

  // test
  logic test_enable;
  logic unused_scan_in;

  assign test_enable    = scan_en | scan_mode;
  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // resets
  logic rst_n;
  logic sample_reset_fabric_n;
  logic sample_in_reset;

  acq_reset_sync u_sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Each domain sees the other's reset only as data on its own clock. The
  // fabric's reset synchronizer catches a pulse of any width on
  // rst_sample_n, and two more flops give its assertion a clk_fabric edge
  // too. None of the four is cleared by the fabric reset, so the fabric's
  // view stays right across one. The sample domain sees a fabric reset only
  // as the enable and window request falling.
  logic sample_reset_caught_n;

  acq_reset_sync u_sample_reset_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_sample_n),
    .test_mode (scan_mode),
    .rst_out_n (sample_reset_caught_n)
  );

  acq_sync #(
    .CLEARED (1'b0)
  ) u_sample_reset_fabric_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (sample_reset_caught_n),
    .q     (sample_reset_fabric_n)
  );

  assign sample_in_reset = ~sample_reset_fabric_n;

  // input stage and pre-summer
  logic [3:0][29:0]  sample_word;
  logic              agc_hold;
  logic              acquired;
  logic              ps_valid;
  logic [4:0]        ps_mask;
  logic [4:0]        ps_load;
  logic [507:0][5:0] entry_i;
  logic [507:0][5:0] entry_q;

  acq_input #(
    .COPIES (4)
  ) u_input (
    .clk         (clk_sample),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .fe_sample   (fe_sample),
    .sample_word (sample_word),
    .agc_hold    (agc_hold),
    .acquired    (acquired),
    .fe_agc_hold (fe_agc_hold),
    .fe_acquired (fe_acquired)
  );

  acq_presum u_presum (
    .clk         (clk_sample),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .sample_word (sample_word),
    .ps_valid    (ps_valid),
    .ps_mask     (ps_mask),
    .ps_load     (ps_load),
    .entry_i     (entry_i),
    .entry_q     (entry_q)
  );

  // ring and code tree
  logic              ring_load;
  logic              ring_shift;
  logic [126:0][5:0] tap_i;
  logic [126:0][5:0] tap_q;
  logic              tap_valid;
  logic [8:0]        tap_lag;
  logic              tap_first;
  logic              tap_last;
  logic [2:0]        tap_symbols;
  logic [253:0]      code;
  logic [7:0]        code_sum;
  logic [6:0]        code_negatives;
  logic              corr_valid;
  logic [8:0]        corr_lag;
  logic              corr_first;
  logic              corr_last;
  logic [13:0]       corr_i;
  logic [13:0]       corr_q;

  acq_ring u_ring (
    .clk         (clk_sample),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .entry_i     (entry_i),
    .entry_q     (entry_q),
    .ring_load   (ring_load),
    .ring_shift  (ring_shift),
    .tap_i       (tap_i),
    .tap_q       (tap_q)
  );

  acq_code_tree u_tree (
    .clk            (clk_sample),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .tap_valid      (tap_valid),
    .tap_lag        (tap_lag),
    .tap_first      (tap_first),
    .tap_last       (tap_last),
    .tap_symbols    (tap_symbols),
    .code           (code),
    .code_sum       (code_sum),
    .code_negatives (code_negatives),
    .corr_valid     (corr_valid),
    .corr_lag       (corr_lag),
    .corr_first     (corr_first),
    .corr_last      (corr_last),
    .corr_i         (corr_i),
    .corr_q         (corr_q)
  );

  // control and configuration
  logic [15:0]      nb_offset_q;
  logic             enable_sync;
  logic [12:0]      symbols;
  logic             start;
  logic             abort;
  logic             busy;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] control_done;
  logic             detect_start;
  logic             holding;
  logic             loaded;

  logic             ctrl_enable;
  logic [12:0]      cfg_symbols;
  logic [7:0]       cfg_spacing;
  logic [3:0]       cfg_corr_shift;
  logic [7:0]       cfg_threshold_scale;
  logic [31:0]      cfg_detect_min;
  logic [7:0]       cfg_fp_window;
  logic [15:0]      cfg_noise_min;
  logic [253:0]     cfg_code;

  logic [3:0]       corr_shift;
  logic [7:0]       threshold_scale;
  logic [31:0]      detect_min;
  logic [7:0]       fp_window;
  logic [15:0]      noise_min;
  logic [27:0]      rate_base;
  logic [18:0]      rate_step;

  acq_control #(
    .LANES (LANES)
  ) u_control (
    .clk             (clk_sample),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .nb_start        (nb_start),
    .nb_offset       (nb_offset),
    .nb_offset_q     (nb_offset_q),
    .enable_sync     (enable_sync),
    .symbols         (symbols),
    .start           (start),
    .abort           (abort),
    .busy            (busy),
    .ps_valid        (ps_valid),
    .ps_mask         (ps_mask),
    .ps_load         (ps_load),
    .ring_load       (ring_load),
    .ring_shift      (ring_shift),
    .tap_valid       (tap_valid),
    .tap_lag         (tap_lag),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_symbols     (tap_symbols),
    .lane_done       (control_done),
    .detect_start    (detect_start),
    .holding         (holding),
    .loaded          (loaded),
    .loaded_detected (res_data[22]),
    .agc_hold        (agc_hold),
    .acquired        (acquired)
  );

  acq_config u_config (
    .clk                 (clk_sample),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .take                (start),
    .cfg_symbols         (cfg_symbols),
    .cfg_spacing         (cfg_spacing),
    .cfg_corr_shift      (cfg_corr_shift),
    .cfg_threshold_scale (cfg_threshold_scale),
    .cfg_detect_min      (cfg_detect_min),
    .cfg_fp_window       (cfg_fp_window),
    .cfg_noise_min       (cfg_noise_min),
    .cfg_code            (cfg_code),
    .nb_offset_q         (nb_offset_q),
    .symbols             (symbols),
    .corr_shift          (corr_shift),
    .threshold_scale     (threshold_scale),
    .detect_min          (detect_min),
    .fp_window           (fp_window),
    .noise_min           (noise_min),
    .code                (code),
    .code_sum            (code_sum),
    .code_negatives      (code_negatives),
    .rate_base           (rate_base),
    .rate_step           (rate_step)
  );

  // Broadcast stage, one copy for each SRAM row. The copies sit in
  // different channels, so synthesis must keep them as separate registers.
  logic             bc_valid   [ROWS];
  logic [8:0]       bc_lag     [ROWS];
  logic             bc_first   [ROWS];
  logic             bc_last    [ROWS];
  logic [13:0]      bc_corr_i  [ROWS];
  logic [13:0]      bc_corr_q  [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        valid;
    logic [8:0]  lag;
    logic        first;
    logic        last;
    logic [13:0] value_i;
    logic [13:0] value_q;
    logic        row_clk;

    acq_clock_gate u_gate (
      .clk         (clk_sample),
      .enable      (corr_valid),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge clk_sample or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= corr_valid;
      end
    end

    always_ff @(posedge row_clk) begin
      lag     <= corr_lag;
      first   <= corr_first;
      last    <= corr_last;
      value_i <= corr_i;
      value_q <= corr_q;
    end

    assign bc_valid[row]  = valid;
    assign bc_lag[row]    = lag;
    assign bc_first[row]  = first;
    assign bc_last[row]   = last;
    assign bc_corr_i[row] = value_i;
    assign bc_corr_q[row] = value_q;
  end

  // lanes
  logic                   fp_start;
  logic [3:0]             fp_lane;
  logic [8:0]             fp_first_lag;
  logic [8:0]             fp_count;
  logic [39:0]            fp_threshold;
  logic                   rd_req;
  logic [3:0]             rd_lane;
  logic [8:0]             rd_lag;
  logic [LANES-1:0][31:0] peak_mag;
  logic [LANES-1:0][8:0]  peak_lag;
  logic [LANES-1:0][31:0] noise_floor;
  logic [LANES-1:0]       saturated;
  logic [LANES-1:0][8:0]  lane_offset;
  logic [LANES-1:0]       fp_done;
  logic [LANES-1:0][8:0]  fp_lag;
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][31:0] lane_rd_data;

  // Behind compare stages each lane takes both commands from its group's
  // stage, and these stay unused in the five-lane block.
  logic [LANES-1:0]       lane_fp_start;
  logic [LANES-1:0][3:0]  lane_fp_lane;
  logic [LANES-1:0][8:0]  lane_fp_first_lag;
  logic [LANES-1:0][8:0]  lane_fp_count;
  logic [LANES-1:0][39:0] lane_fp_threshold;
  logic [LANES-1:0]       lane_rd_req;
  logic [LANES-1:0][3:0]  lane_rd_lane;
  logic [LANES-1:0][8:0]  lane_rd_lag;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    acq_lane #(
      .INDEX           (k),
      .LANES           (LANES),
      .REGISTERED_READ (REGISTERED_READ)
    ) u_lane (
      .clk          (clk_sample),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .test_mode    (scan_mode),
      .start        (start),
      .abort        (abort),
      .corr_shift   (corr_shift),
      .rate_base    (rate_base),
      .rate_step    (rate_step),
      .noise_min    (noise_min),
      .bc_valid     (bc_valid[k / LANES_PER_ROW]),
      .bc_lag       (bc_lag[k / LANES_PER_ROW]),
      .bc_first     (bc_first[k / LANES_PER_ROW]),
      .bc_last      (bc_last[k / LANES_PER_ROW]),
      .bc_corr_i    (bc_corr_i[k / LANES_PER_ROW]),
      .bc_corr_q    (bc_corr_q[k / LANES_PER_ROW]),
      .fp_start     ((GROUP_LANES > 0) ? lane_fp_start[k] : fp_start),
      .fp_lane      ((GROUP_LANES > 0) ? lane_fp_lane[k] : fp_lane),
      .fp_first_lag ((GROUP_LANES > 0) ? lane_fp_first_lag[k] : fp_first_lag),
      .fp_count     ((GROUP_LANES > 0) ? lane_fp_count[k] : fp_count),
      .fp_threshold ((GROUP_LANES > 0) ? lane_fp_threshold[k] : fp_threshold),
      .rd_req       ((GROUP_LANES > 0) ? lane_rd_req[k] : rd_req),
      .rd_lane      ((GROUP_LANES > 0) ? lane_rd_lane[k] : rd_lane),
      .rd_lag       ((GROUP_LANES > 0) ? lane_rd_lag[k] : rd_lag),
      .done         (lane_done[k]),
      .peak_mag     (peak_mag[k]),
      .peak_lag     (peak_lag[k]),
      .noise_floor  (noise_floor[k]),
      .saturated    (saturated[k]),
      .offset       (lane_offset[k]),
      .fp_done      (fp_done[k]),
      .fp_lag       (fp_lag[k]),
      .rd_valid     (lane_rd_valid[k]),
      .rd_data      (lane_rd_data[k])
    );
  end

  // Compare stages, one for each group of lanes. The last group takes the
  // lanes that remain, and its tree may be shallower.
  logic [WORDS-1:0][31:0] word_peak;
  logic [WORDS-1:0][8:0]  word_lag;
  logic [WORDS-1:0][31:0] word_floor;
  logic [WORDS-1:0]       word_saturated;
  logic [WORDS-1:0][3:0]  word_lane;
  logic [WORDS-1:0]       word_fp_done;
  logic [WORDS-1:0][8:0]  word_fp_lag;
  logic [WORDS-1:0]       word_rd_valid;
  logic [WORDS-1:0][31:0] word_rd_data;
  logic [WORDS-1:0]       word_done;

  for (genvar j = 0; j < GROUPS; j++) begin : g_channel
    localparam int FIRST = j * GROUP_LANES;
    localparam int LAST = (FIRST + GROUP_LANES < LANES) ? FIRST + GROUP_LANES - 1 : LANES - 1;

    logic        group_fp_start;
    logic [3:0]  group_fp_lane;
    logic [8:0]  group_fp_first_lag;
    logic [8:0]  group_fp_count;
    logic [39:0] group_fp_threshold;
    logic        group_rd_req;
    logic [3:0]  group_rd_lane;
    logic [8:0]  group_rd_lag;

    acq_channel #(
      .LANES      (LAST - FIRST + 1),
      .FIRST_LANE (FIRST)
    ) u_channel (
      .clk               (clk_sample),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .start             (start),
      .abort             (abort),
      .lane_done         (lane_done[LAST:FIRST]),
      .peak_mag          (peak_mag[LAST:FIRST]),
      .peak_lag          (peak_lag[LAST:FIRST]),
      .noise_floor       (noise_floor[LAST:FIRST]),
      .saturated         (saturated[LAST:FIRST]),
      .fp_done           (fp_done[LAST:FIRST]),
      .fp_lag            (fp_lag[LAST:FIRST]),
      .rd_valid          (lane_rd_valid[LAST:FIRST]),
      .rd_data           (lane_rd_data[LAST:FIRST]),
      .fp_start          (fp_start),
      .fp_lane           (fp_lane),
      .fp_first_lag      (fp_first_lag),
      .fp_count          (fp_count),
      .fp_threshold      (fp_threshold),
      .rd_req            (rd_req),
      .rd_lane           (rd_lane),
      .rd_lag            (rd_lag),
      .lane_fp_start     (group_fp_start),
      .lane_fp_lane      (group_fp_lane),
      .lane_fp_first_lag (group_fp_first_lag),
      .lane_fp_count     (group_fp_count),
      .lane_fp_threshold (group_fp_threshold),
      .lane_rd_req       (group_rd_req),
      .lane_rd_lane      (group_rd_lane),
      .lane_rd_lag       (group_rd_lag),
      .channel_done      (word_done[j]),
      .channel_peak      (word_peak[j]),
      .channel_lag       (word_lag[j]),
      .channel_floor     (word_floor[j]),
      .channel_saturated (word_saturated[j]),
      .channel_lane      (word_lane[j]),
      .channel_fp_done   (word_fp_done[j]),
      .channel_fp_lag    (word_fp_lag[j]),
      .channel_rd_valid  (word_rd_valid[j]),
      .channel_rd_data   (word_rd_data[j])
    );

    for (genvar k = FIRST; k <= LAST; k++) begin : g_command
      assign lane_fp_start[k]     = group_fp_start;
      assign lane_fp_lane[k]      = group_fp_lane;
      assign lane_fp_first_lag[k] = group_fp_first_lag;
      assign lane_fp_count[k]     = group_fp_count;
      assign lane_fp_threshold[k] = group_fp_threshold;
      assign lane_rd_req[k]       = group_rd_req;
      assign lane_rd_lane[k]      = group_rd_lane;
      assign lane_rd_lag[k]       = group_rd_lag;
    end
  end

  // A lane's flag at the control is its group's, raised once the group's
  // word is final. Without stages the lanes are the words.
  if (GROUP_LANES > 0) begin : g_group_words
    for (genvar k = 0; k < LANES; k++) begin : g_done
      assign control_done[k] = word_done[k / GROUP_LANES];
    end
  end else begin : g_lane_words
    assign word_peak      = peak_mag;
    assign word_lag       = peak_lag;
    assign word_floor     = noise_floor;
    assign word_saturated = saturated;
    assign word_lane      = '0;
    assign word_fp_done   = fp_done;
    assign word_fp_lag    = fp_lag;
    assign word_rd_valid  = lane_rd_valid;
    assign word_rd_data   = lane_rd_data;
    assign word_done      = lane_done;
    assign control_done   = lane_done;
  end

  // Unselected lanes and groups drive 0, so an OR collects the window answer.
  logic        rd_valid;
  logic [31:0] rd_data;

  always_comb begin
    rd_valid = 1'b0;
    rd_data  = '0;
    for (int word = 0; word < WORDS; word++) begin
      rd_valid = rd_valid | word_rd_valid[word];
      rd_data  = rd_data | word_rd_data[word];
    end
  end

  // detector and result slot
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic [31:0] result_noise;
  logic [31:0] res_noise;

  acq_detect #(
    .LANES       (WORDS),
    .GROUP_WORDS (GROUP_LANES > 0)
  ) u_detect (
    .clk             (clk_sample),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (detect_start),
    .abort           (abort),
    .detect_min      (detect_min),
    .threshold_scale (threshold_scale),
    .fp_window       (fp_window),
    .peak_mag        (word_peak),
    .peak_lag        (word_lag),
    .noise_floor     (word_floor),
    .saturated       (word_saturated),
    .word_lane       (word_lane),
    .fp_start        (fp_start),
    .fp_lane         (fp_lane),
    .fp_first_lag    (fp_first_lag),
    .fp_count        (fp_count),
    .fp_threshold    (fp_threshold),
    .fp_done         (word_fp_done),
    .fp_lag          (word_fp_lag),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .result_noise    (result_noise),
    .holding         (holding)
  );

  acq_result u_result (
    .clk         (clk_sample),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (result_valid),
    .in_ready    (result_ready),
    .in_data     (result_data),
    .in_noise    (result_noise),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .loaded      (loaded),
    .res_noise   (res_noise)
  );

  // crossings
  logic                  status_running;
  logic                  status_busy;
  logic                  status_update;
  logic [63:0]           status_word;
  logic [31:0]           status_noise;
  logic [LANES-1:0][8:0] status_offset;
  logic                  win_start;
  logic [3:0]            win_lane;
  logic [8:0]            win_lag;
  logic                  win_done;
  logic                  win_error;
  logic [31:0]           win_data;

  acq_cdc #(
    .LANES (LANES)
  ) u_cdc (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .clk_sample        (clk_sample),
    .rst_sample_n      (rst_n),
    .ctrl_enable       (ctrl_enable),
    .enable_sync       (enable_sync),
    .busy              (busy),
    .status_running    (status_running),
    .status_busy       (status_busy),
    .result_loaded     (loaded),
    .result_word       (res_data),
    .result_noise      (res_noise),
    .lane_offset       (lane_offset),
    .status_update     (status_update),
    .status_word       (status_word),
    .status_noise      (status_noise),
    .status_offset     (status_offset),
    .sample_in_reset   (sample_in_reset),
    .win_start         (win_start),
    .win_lane          (win_lane),
    .win_lag           (win_lag),
    .win_done          (win_done),
    .win_error         (win_error),
    .win_data          (win_data),
    .rd_req            (rd_req),
    .rd_lane           (rd_lane),
    .rd_lag            (rd_lag),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data)
  );

  // fabric side
  logic        access;
  logic [15:0] address;
  logic        write;
  logic [31:0] write_data;
  logic        size_ok;
  logic        error;
  logic [31:0] read_data;
  logic        window;

  acq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_fabric          (clk_fabric),
    .rst_fabric_n        (rst_fabric_n),
    .test_enable         (test_enable),
    .access              (access),
    .address             (address),
    .write               (write),
    .write_data          (write_data),
    .size_ok             (size_ok),
    .error               (error),
    .read_data           (read_data),
    .window              (window),
    .status_running      (status_running),
    .status_busy         (status_busy),
    .sample_in_reset     (sample_in_reset),
    .status_update       (status_update),
    .status_word         (status_word),
    .status_noise        (status_noise),
    .status_offset       (status_offset),
    .ctrl_enable         (ctrl_enable),
    .cfg_symbols         (cfg_symbols),
    .cfg_spacing         (cfg_spacing),
    .cfg_corr_shift      (cfg_corr_shift),
    .cfg_threshold_scale (cfg_threshold_scale),
    .cfg_detect_min      (cfg_detect_min),
    .cfg_fp_window       (cfg_fp_window),
    .cfg_noise_min       (cfg_noise_min),
    .cfg_code            (cfg_code)
  );

  acq_ahb u_ahb (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .access       (access),
    .address      (address),
    .write        (write),
    .write_data   (write_data),
    .size_ok      (size_ok),
    .error        (error),
    .read_data    (read_data),
    .window       (window),
    .win_start    (win_start),
    .win_lane     (win_lane),
    .win_lag      (win_lag),
    .win_done     (win_done),
    .win_error    (win_error),
    .win_data     (win_data)
  );
