`timescale 1ns / 1ps

// Reset arriving on either side of a clock edge, in two lockstep copies of bullace_acq
module reset_split_tb;

  // We run two copies from the same stimulus. In the early copy the reset
  // falls SPLIT_NS before a clock edge E, in the late copy SPLIT_NS after it.
  // Right after E the registers that would not yet have seen the reset take
  // the late copy's values, and from then on only the early copy is checked.
  // Where a reset reaches other-domain registers only through a synchronizer,
  // those registers are equal in both copies and the copy changes nothing.

  // Register map
  localparam logic [15:0] CTRL    = 16'h0000;
  localparam logic [15:0] STATUS  = 16'h0004;
  localparam logic [15:0] SYMBOLS = 16'h0008;
  localparam logic [15:0] RESULT_LO = 16'h0040;
  localparam logic [15:0] RESULT_HI = 16'h0044;
  localparam logic [15:0] CODE    = 16'h0100;
  localparam logic [15:0] WINDOW  = 16'h8000;

  localparam int CONFIG_COUNT = 7;
  localparam logic [15:0] CONFIG_ADDRESS [CONFIG_COUNT] =
    '{SYMBOLS, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020};

  // STATUS bits
  localparam int RUNNING      = 0;
  localparam int BUSY         = 1;
  localparam int SAMPLE_RESET = 2;

  // Lines of a case file of tests/cases
  localparam int LINE_LANES        = 0;
  localparam int LINE_SEED         = 1;
  localparam int LINE_SYMBOLS      = 2;
  localparam int LINE_NB_OFFSET    = 9;
  localparam int LINE_DRIFT        = 10;
  localparam int LINE_NOISE        = 11;
  localparam int LINE_DC_I         = 12;
  localparam int LINE_DC_Q         = 13;
  localparam int LINE_PATHS        = 14;
  localparam int LINE_PATH         = 15;
  localparam int LINE_CODE         = 27;
  localparam int LINE_SENT_CODE    = 35;
  localparam int LINE_RESULT_LO    = 43;
  localparam int LINE_RESULT_HI    = 44;
  localparam int LINE_RESULT_COUNT = 77;
  localparam int CASE_LINES        = 78;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int  LANES            = 5;
  localparam int  CHIPS_PER_SYMBOL = 508;
  localparam int  MAX_LATENCY      = 1600;
  localparam real DRIVE_DELAY_NS   = 1.0;
  localparam logic [5:0] IDLE_SAMPLE = 6'b011_100;

  // Split timing
  localparam real SPLIT_NS          = 0.2;
  localparam real EDGE_CLEARANCE_NS = 1.0;
  localparam real SAMPLE_PERIOD_NS  = 10.016;
  localparam real FABRIC_START_NS   = 3.3;
  localparam real FABRIC_PERIOD_NS  = 20.0;

  // Limits of the checks. The enable reaches the sample domain at the second
  // edge, the abort takes at most four cycles more and fe_agc_hold one. A
  // window read in a sample reset waits for the two stages of sample_in_reset
  // and the two-cycle ERROR response. A window read ends in the 68th cycle
  // after its address phase at the latest, and one that falls in the settle
  // after a fabric reset may wait four cycles more.
  localparam int AGC_FALL_CYCLES    = 6;
  localparam int RESET_ERROR_CYCLES = 8;
  localparam int STUCK_CYCLES       = 1000;
  localparam int WINDOW_WAITS       = 71;
  localparam int BUS_WAITS          = 100;
  localparam real WATCHDOG_NS       = 400_000.0;

  // Case d sweep: a 2 ns fabric reset at every offset from 0.5 to 59.5 ns
  // after the window request rises, and resets of one to three clk_fabric
  // cycles at every fourth offset. Half-nanosecond offsets keep both edges of
  // the reset off the clk_fabric edges.
  localparam int  STALE_OFFSETS      = 60;
  localparam int  LONG_PULSE_STRIDE  = 4;
  localparam int  LONG_PULSE_CYCLES  = 3;
  localparam real SHORT_PULSE_NS     = 2.0;
  localparam int  CUT_LAG            = 44;
  localparam int  NEXT_LAG           = 45;

  // Ports; the early copy drives the plain names
  logic        clk_sample         = 1'b0;
  logic        clk_fabric         = 1'b0;
  logic        early_rst_sample_n = 1'b1;
  logic        late_rst_sample_n  = 1'b1;
  logic        early_rst_fabric_n = 1'b1;
  logic        late_rst_fabric_n  = 1'b1;
  logic [29:0] fe_sample          = {5{IDLE_SAMPLE}};
  logic        nb_start           = 1'b0;
  logic [15:0] nb_offset          = '0;
  logic        res_ready          = 1'b1;
  logic        hsel               = 1'b0;
  logic [15:0] haddr              = '0;
  logic [1:0]  htrans             = HTRANS_IDLE;
  logic        hwrite             = 1'b0;
  logic [2:0]  hsize              = 3'd2;
  logic [31:0] hwdata             = '0;
  logic        hready;
  logic        scan_en            = 1'b0;
  logic        scan_mode          = 1'b0;
  logic [15:0] scan_in            = '0;

  logic        fe_agc_hold;
  logic        fe_acquired;
  logic        res_valid;
  logic [63:0] res_data;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [15:0] scan_out;

  logic        late_fe_agc_hold;
  logic        late_fe_acquired;
  logic        late_res_valid;
  logic [63:0] late_res_data;
  logic        late_hreadyout;
  logic [31:0] late_hrdata;
  logic        late_hresp;
  logic [15:0] late_scan_out;

  // Both copies follow the early copy's bus handshake
  assign hready = hreadyout;

  bullace_acq early (
    .rst_sample_n (early_rst_sample_n),
    .rst_fabric_n (early_rst_fabric_n),
    .*
  );

  bullace_acq late (
    .rst_sample_n (late_rst_sample_n),
    .rst_fabric_n (late_rst_fabric_n),
    .fe_agc_hold  (late_fe_agc_hold),
    .fe_acquired  (late_fe_acquired),
    .res_valid    (late_res_valid),
    .res_data     (late_res_data),
    .hreadyout    (late_hreadyout),
    .hrdata       (late_hrdata),
    .hresp        (late_hresp),
    .scan_out     (late_scan_out),
    .*
  );

  // Clocks, as in the sign-off bench
  initial begin
    forever begin
      #(SAMPLE_PERIOD_NS / 2.0) clk_sample = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0) clk_sample = 1'b0;
    end
  end

  initial begin
    #(FABRIC_START_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // Distance from t to the nearest edge of a clock whose edges fall at first + n * half
  function automatic real edge_distance(real t, real first, real half);
    real phase = t - first - half * $floor((t - first) / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  real last_fabric_edge_ns = 0.0;
  real last_sample_edge_ns = 0.0;

  always @(clk_fabric) last_fabric_edge_ns = $realtime;
  always @(clk_sample) last_sample_edge_ns = $realtime;

  // Verdict
  string split_case  = "";
  string seen        = "";
  string first_fault = "";
  int    failures    = 0;

  function automatic void note(string text);
    seen = (seen == "") ? text : {seen, ", ", text};
  endfunction

  function automatic void fail(string message);
    failures++;
    if (first_fault == "") first_fault = message;
    $display("reset_split %s: at %0.1f ns: %s", split_case, $realtime, message);
  endfunction

  function automatic void finish_run();
    if (failures == 0 && seen != "") begin
      $display("reset_split %s: PASS, %s", split_case, seen);
    end else begin
      if (failures == 0) first_fault = "the run ended without a result";
      $display("reset_split %s: FAIL, %s; seen: %s", split_case, first_fault, seen == "" ? "nothing" : seen);
      $error("reset split case %s failed", split_case);
    end
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("time-out after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Case file and stimulus, as in the sign-off bench
  logic [31:0] case_line [0:CASE_LINES-1];
  int          preamble_symbols;
  int          preamble_words;
  int unsigned stimulus_seed;
  longint      stimulus_drift;
  int          noise_amplitude;
  int          dc_i;
  int          dc_q;
  int          path_count;
  int          path_delay  [4];
  int          path_gain_i [4];
  int          path_gain_q [4];
  int          sent_code   [127];

  function automatic int element_value(logic [1:0] bits);
    case (bits)
      2'b01:   return 1;
      2'b11:   return -1;
      default: return 0;
    endcase
  endfunction

  function automatic bit load_case(string file);
    for (int line = 0; line < CASE_LINES; line++) case_line[line] = 32'hFFFF_FFFF;
    $readmemh(file, case_line);
    if (case_line[LINE_RESULT_COUNT] !== 32'd1 || case_line[LINE_LANES] !== 32'(LANES)) begin
      fail($sformatf("%s missing, incomplete or not for %0d lanes", file, LANES));
      return 1'b0;
    end

    stimulus_seed   = case_line[LINE_SEED];
    stimulus_drift  = longint'(signed'(case_line[LINE_DRIFT]));
    noise_amplitude = int'(signed'(case_line[LINE_NOISE]));
    dc_i            = int'(signed'(case_line[LINE_DC_I]));
    dc_q            = int'(signed'(case_line[LINE_DC_Q]));
    path_count      = int'(case_line[LINE_PATHS]);
    for (int p = 0; p < 4; p++) begin
      path_delay[p]  = int'(signed'(case_line[LINE_PATH + 3 * p]));
      path_gain_i[p] = int'(signed'(case_line[LINE_PATH + 3 * p + 1]));
      path_gain_q[p] = int'(signed'(case_line[LINE_PATH + 3 * p + 2]));
    end
    for (int i = 0; i < 127; i++)
      sent_code[i] = element_value(case_line[LINE_SENT_CODE + i / 16][2 * (i % 16) +: 2]);
    return 1'b1;
  endfunction

  function automatic void set_symbols(int symbols);
    preamble_symbols = symbols;
    preamble_words   = (CHIPS_PER_SYMBOL * symbols + 4) / 5;
  endfunction

  int unsigned prng_state = 1;
  longint      chip_index = 0;
  bit          stream_on  = 1'b0;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if (numerator % denominator != 0 && (numerator < 0) != (denominator < 0)) quotient -= 1;
    return quotient;
  endfunction

  function automatic int pulse(longint chip);
    int phase = int'(chip % longint'(CHIPS_PER_SYMBOL));
    if (phase < 0) phase += CHIPS_PER_SYMBOL;
    return (phase % 4 == 0) ? sent_code[phase / 4] : 0;
  endfunction

  function automatic int noise(int unsigned draw);
    return ((int'((draw >> 8) & 255) - 128) * noise_amplitude) >>> 7;
  endfunction

  function automatic int quantize(int value);
    int level = value >>> 4;
    return level < -4 ? -4 : level > 3 ? 3 : level;
  endfunction

  function automatic logic [5:0] next_chip();
    longint sent = chip_index - floor_divide(chip_index * stimulus_drift, 64'sd100_000_000);
    int     signal_i = 0;
    int     signal_q = 0;
    int     level_i;
    int     level_q;

    for (int p = 0; p < path_count; p++) begin
      int value = pulse(sent - longint'(path_delay[p]));
      signal_i += path_gain_i[p] * value;
      signal_q += path_gain_q[p] * value;
    end

    prng_state = xorshift(prng_state);
    level_i = quantize(signal_i + noise(prng_state) + dc_i);
    prng_state = xorshift(prng_state);
    level_q = quantize(signal_q + noise(prng_state) + dc_q);
    chip_index++;
    return {3'(level_i), 3'(level_q)};
  endfunction

  // Sample domain
  int          sample_cycle   = 0;
  bit          strobe_request = 1'b0;
  int          strobe_cycle   = -1;
  int          agc_high_cycle = -1;
  int          results        = 0;
  int          result_cycle   = -1;
  logic [63:0] result_word    = '0;
  bit          previous_valid = 1'b0;

  always @(posedge clk_sample) begin
    sample_cycle++;
    #(DRIVE_DELAY_NS);
    nb_start  = 1'b0;
    nb_offset = 16'($urandom);
    if (strobe_request) begin
      strobe_request = 1'b0;
      nb_start     = 1'b1;
      nb_offset    = case_line[LINE_NB_OFFSET][15:0];
      stream_on    = 1'b1;
      chip_index   = 0;
      prng_state   = stimulus_seed;
      strobe_cycle = sample_cycle;
    end
    for (int k = 0; k < 5; k++) fe_sample[6 * k +: 6] = stream_on ? next_chip() : IDLE_SAMPLE;
  end

  // res_ready stays 1, so each result is one cycle of res_valid
  always @(negedge clk_sample) begin
    if (fe_agc_hold !== 1'b0) agc_high_cycle = sample_cycle;
    if (res_valid === 1'b1 && !previous_valid) begin
      results++;
      if (results == 1) begin
        result_cycle = sample_cycle;
        result_word  = res_data;
      end
    end
    previous_valid = res_valid === 1'b1;
  end

  task automatic strobe();
    @(posedge clk_sample);
    strobe_request = 1'b1;
    wait (strobe_request == 1'b0);
  endtask

  task automatic wait_sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  // AHB-Lite master, one transfer at a time, read at the falling edge and
  // driven just after the rising edge
  typedef struct {
    bit          ended;
    bit          error;
    logic [31:0] data;
    int          waits;
    real         end_ns;
  } bus_response_t;

  task automatic bus_address(input bit write, input logic [15:0] address);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
  endtask

  // From an address phase already driven
  task automatic bus_data_phase(input bit write, input logic [31:0] data, input int max_waits,
                                output bus_response_t response);
    response = '{ended: 1'b0, error: 1'b0, data: 'x, waits: 0, end_ns: 0.0};
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = write ? data : 32'($urandom);
    forever begin
      @(negedge clk_fabric);
      if (hreadyout === 1'b1) begin
        response.ended  = 1'b1;
        response.error  = hresp === 1'b1;
        response.data   = hrdata;
        response.end_ns = $realtime;
        return;
      end
      if (response.waits >= max_waits) return;
      response.waits++;
    end
  endtask

  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int max_waits, output bus_response_t response);
    response = '{ended: 1'b0, error: 1'b0, data: 'x, waits: 0, end_ns: 0.0};
    @(negedge clk_fabric);
    if (hreadyout !== 1'b1) begin
      fail($sformatf("transfer to %h with hreadyout %b from an earlier one", address, hreadyout));
      return;
    end
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS);
    bus_address(write, address);
    bus_data_phase(write, data, max_waits, response);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bus_response_t response;
    bus_transfer(1'b0, address, 'x, BUS_WAITS, response);
    if (!response.ended) fail($sformatf("read of %h did not end in %0d wait states", address, BUS_WAITS));
    else if (response.error) fail($sformatf("read of %h got ERROR", address));
    data = response.data;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bus_response_t response;
    bus_transfer(1'b1, address, data, BUS_WAITS, response);
    if (!response.ended) fail($sformatf("write to %h did not end in %0d wait states", address, BUS_WAITS));
    else if (response.error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic wait_status(input int field, input bit value, output logic [31:0] status);
    for (int tries = 0; tries < 100; tries++) begin
      read_register(STATUS, status);
      if (status[field] === value) return;
    end
    fail($sformatf("STATUS bit %0d never became %b (STATUS %h)", field, value, status));
  endtask

  task automatic configure(input int symbols);
    logic [31:0] status;
    for (int i = 0; i < CONFIG_COUNT; i++)
      write_register(CONFIG_ADDRESS[i], i == 0 ? 32'(symbols) : case_line[LINE_SYMBOLS + i]);
    for (int w = 0; w < 8; w++) write_register(CODE + 16'(4 * w), case_line[LINE_CODE + w]);
    set_symbols(symbols);
    write_register(CTRL, 32'd1);
    wait_status(RUNNING, 1'b1, status);
  endtask

  // Both resets fall after time 0, so that reset flops see an edge
  task automatic reset_both();
    logic [31:0] status;
    #2.0;
    {early_rst_sample_n, late_rst_sample_n, early_rst_fabric_n, late_rst_fabric_n} = '0;
    repeat (4) @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
    @(posedge clk_sample);
    #(DRIVE_DELAY_NS) {early_rst_sample_n, late_rst_sample_n} = 2'b11;
    wait_status(SAMPLE_RESET, 1'b0, status);
  endtask

  // Registers compared at the edge and copied after it. The earlier forms of
  // the RTL in tests/cases/reset_split that read rst_sample_n through one
  // two-flop synchronizer are run with SPLIT_TWO_STAGE_VIEW defined.
  string differed;

  `define SPLIT_COMPARE(name) \
    if (early.name !== late.name) differed = {differed, " ", `"name`"};

  `define SPLIT_TAKE_LATE(name) \
    force early.name = late.name; \
    release early.name; \
    if (early.name !== late.name) fail({"early.", `"name`", " did not take the late copy's value"});

  function automatic void compare_control();
    differed = "";
    `SPLIT_COMPARE(u_cdc.u_enable_sync.stage1)
    `SPLIT_COMPARE(enable_sync)
    `SPLIT_COMPARE(u_control.state)
    `SPLIT_COMPARE(u_control.busy)
    `SPLIT_COMPARE(u_control.abort)
    `SPLIT_COMPARE(u_control.detect_start)
    `SPLIT_COMPARE(u_control.ready_q)
    `SPLIT_COMPARE(u_control.ps_valid)
    `SPLIT_COMPARE(u_control.ps_mask)
    `SPLIT_COMPARE(u_control.ps_load)
    `SPLIT_COMPARE(u_control.word)
    `SPLIT_COMPARE(u_control.last_word)
    `SPLIT_COMPARE(u_control.fold_first)
    `SPLIT_COMPARE(u_control.fold_last)
    `SPLIT_COMPARE(u_control.fold_symbols)
    `SPLIT_COMPARE(u_control.symbols_left)
    `SPLIT_COMPARE(u_control.remaining)
    `SPLIT_COMPARE(u_control.pending)
    `SPLIT_COMPARE(u_control.ring_load)
    `SPLIT_COMPARE(u_control.ring_shift)
    `SPLIT_COMPARE(u_control.tap_valid)
    `SPLIT_COMPARE(u_control.tap_lag)
    note($sformatf("differing at the edge:%s", differed == "" ? " none" : differed));
  endfunction

  function automatic void compare_window();
    differed = "";
    `SPLIT_COMPARE(u_sample_reset_fabric.stage1)
`ifndef SPLIT_TWO_STAGE_VIEW
    `SPLIT_COMPARE(u_sample_reset_fabric_sync.stage1)
`endif
    `SPLIT_COMPARE(sample_in_reset)
    `SPLIT_COMPARE(u_cdc.handshake)
    `SPLIT_COMPARE(u_cdc.request)
    `SPLIT_COMPARE(u_cdc.read_open)
    `SPLIT_COMPARE(u_cdc.read_timer)
    `SPLIT_COMPARE(u_cdc.win_done)
    `SPLIT_COMPARE(u_cdc.win_error)
    `SPLIT_COMPARE(u_cdc.u_acknowledge_sync.stage1)
    `SPLIT_COMPARE(u_cdc.answer_busy_taken)
    `SPLIT_COMPARE(u_ahb.phase)
    `SPLIT_COMPARE(u_ahb.hreadyout)
    `SPLIT_COMPARE(u_ahb.hresp)
    note($sformatf("differing at the edge:%s", differed == "" ? " none" : differed));
  endfunction

  // Fabric reset split at a clk_sample edge E with no clk_fabric edge near.
  // Returns just after E with edge_cycle the cycle that E starts.
  task automatic split_fabric_reset(output int edge_cycle);
    real edge_ns;
    do @(posedge clk_sample);
    while (edge_distance($realtime + SAMPLE_PERIOD_NS, FABRIC_START_NS, FABRIC_PERIOD_NS / 2.0) < EDGE_CLEARANCE_NS);
    edge_ns = $realtime + SAMPLE_PERIOD_NS;
    #(SAMPLE_PERIOD_NS - SPLIT_NS) early_rst_fabric_n = 1'b0;
    #(SPLIT_NS);
    #(SPLIT_NS) late_rst_fabric_n = 1'b0;
    #(SPLIT_NS);
    edge_cycle = sample_cycle;
    if (last_sample_edge_ns < edge_ns - 0.01 || last_sample_edge_ns > edge_ns + 0.01 || !clk_sample)
      fail($sformatf("clk_sample edge expected at %0.3f ns, last one at %0.3f ns", edge_ns, last_sample_edge_ns));
    if (last_fabric_edge_ns > edge_ns - SPLIT_NS - 0.01)
      fail($sformatf("clk_fabric edge at %0.3f ns between the two resets", last_fabric_edge_ns));
  endtask

  // Case a: fabric reset about 300 cycles into fold 0, with state and busy
  // taking the stop at E and ps_valid and abort not
  task automatic run_fold_abort();
    logic [31:0] status;
    int          edge_cycle;
    int          watch_until;

    configure(64);
    strobe();
    wait (sample_cycle == strobe_cycle + 300);
    @(negedge clk_sample);
    if (early.u_control.state.name() != "STATE_FOLD" || fe_agc_hold !== 1'b1) begin
      fail($sformatf("no acquisition in fold 0 before the reset (state %s, fe_agc_hold %b)",
                     early.u_control.state.name(), fe_agc_hold));
      return;
    end

    split_fabric_reset(edge_cycle);
    compare_control();
    `SPLIT_TAKE_LATE(u_control.ps_valid)
    `SPLIT_TAKE_LATE(u_control.abort)
    #(100.0 - 3.0 * SPLIT_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;

    // no result up to the latency bound of the cut acquisition
    watch_until = strobe_cycle + preamble_words - 1 + MAX_LATENCY;
    wait (sample_cycle == watch_until);
    @(negedge clk_sample);
    if (agc_high_cycle > edge_cycle + AGC_FALL_CYCLES) begin
      if (fe_agc_hold !== 1'b0)
        fail($sformatf("fe_agc_hold still %b %0d cycles after the reset", fe_agc_hold, sample_cycle - edge_cycle));
      else
        fail($sformatf("fe_agc_hold fell %0d cycles after the reset, more than %0d",
                       agc_high_cycle + 1 - edge_cycle, AGC_FALL_CYCLES));
    end else begin
      note($sformatf("fe_agc_hold 0 from %0d cycles after the reset", agc_high_cycle + 1 - edge_cycle));
    end
    if (results != 0) fail($sformatf("%0d results from the aborted acquisition", results));
    else note($sformatf("no result up to cycle %0d after the strobe", watch_until - strobe_cycle));
    read_register(STATUS, status);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS %h after the fabric reset", status));
  endtask

  // Case b: fabric reset while the short last fold passes the ring, with
  // state taking the stop at E and the ring counters not; then a new
  // acquisition must give its result within the latency bound
  task automatic run_ring_abort();
    logic [31:0] status;
    logic [63:0] expected;
    int          edge_cycle;
    int          limit;

    configure(int'(case_line[LINE_SYMBOLS]));
    strobe();
    do @(negedge clk_sample);
    while (!(early.u_control.tap_valid && early.u_control.tap_last && early.u_control.tap_lag >= 9'd100)
           && sample_cycle < strobe_cycle + preamble_words + MAX_LATENCY);
    if (early.u_control.state.name() != "STATE_FOLD" || !early.u_control.tap_last) begin
      fail($sformatf("the last fold never reached the ring (state %s)", early.u_control.state.name()));
      return;
    end

    split_fabric_reset(edge_cycle);
    note($sformatf("reset at tap_lag %0d of the last fold", late.u_control.tap_lag));
    compare_control();
    `SPLIT_TAKE_LATE(u_control.tap_valid)
    `SPLIT_TAKE_LATE(u_control.tap_lag)
    `SPLIT_TAKE_LATE(u_control.ring_shift)
    #(100.0 - 3.0 * SPLIT_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
    wait_sample_cycles(20);

    configure(int'(case_line[LINE_SYMBOLS]));
    strobe();
    limit = strobe_cycle + preamble_words - 1 + MAX_LATENCY;
    wait (results > 0 || sample_cycle > limit);
    if (results == 0) begin
      read_register(STATUS, status);
      fail($sformatf("no result within %0d cycles of the strobe, STATUS.BUSY %b",
                     limit - strobe_cycle, status[BUSY]));
    end else begin
      expected = {case_line[LINE_RESULT_HI], 8'd1, case_line[LINE_RESULT_LO][23:0]};
      if (result_word !== expected) fail($sformatf("result word %h, expected %h", result_word, expected));
      note($sformatf("result %h %0d cycles after the strobe", result_word, result_cycle - strobe_cycle));
    end

    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0, status);
    wait_status(BUSY, 1'b0, status);
    @(negedge clk_sample);
    if (fe_agc_hold !== 1'b0) fail($sformatf("fe_agc_hold %b with ENABLE cleared", fe_agc_hold));
  endtask

  // Sample reset split at the clk_fabric edge at edge_ns, half a cycle on
  // from now, when no clk_sample edge is near it. Returns 0 at once if one
  // is, and otherwise just after the edge, with the window registers compared.
  task automatic split_sample_reset_at(input real edge_ns, output bit split);
    split = 1'b0;
    if (edge_distance(edge_ns, 0.0, SAMPLE_PERIOD_NS / 2.0) < EDGE_CLEARANCE_NS) begin
      fail($sformatf("clk_sample edge within %0.1f ns of the fabric edge at %0.3f ns", EDGE_CLEARANCE_NS, edge_ns));
      return;
    end
    #(FABRIC_PERIOD_NS / 2.0 - SPLIT_NS) early_rst_sample_n = 1'b0;
    #(SPLIT_NS);
    #(SPLIT_NS) late_rst_sample_n = 1'b0;
    #(SPLIT_NS);
    if (last_fabric_edge_ns < edge_ns - 0.01 || !clk_fabric)
      fail($sformatf("clk_fabric edge expected at %0.3f ns, last one at %0.3f ns", edge_ns, last_fabric_edge_ns));
    compare_window();
    split = 1'b1;
  endtask

  // Case c: sample reset while a window read waits for its acknowledge, with
  // read_open taking the reset branch at F and win_done and win_error not
  task automatic run_window_reset();
    bus_response_t response;
    bus_response_t after;
    logic [31:0]   status;
    real           edge_ns;
    bit            split_done = 1'b0;
    int            waited     = 0;

    // Start where the fabric edges of the next few cycles keep clear of clk_sample
    do @(posedge clk_fabric);
    while (edge_distance($realtime + 4.0 * FABRIC_PERIOD_NS, 0.0, SAMPLE_PERIOD_NS / 2.0) < EDGE_CLEARANCE_NS + 0.5);

    fork
      bus_transfer(1'b0, WINDOW, 'x, STUCK_CYCLES, response);
      begin
        do begin
          @(negedge clk_fabric);
          waited++;
        end while (!(early.u_cdc.handshake.name() == "HANDSHAKE_REQUEST" && early.u_cdc.read_open)
                   && waited < 20);
        edge_ns = $realtime + FABRIC_PERIOD_NS / 2.0;
        if (waited >= 20 || {early.u_cdc.acknowledge, early.u_cdc.u_acknowledge_sync.stage1,
                             early.u_cdc.acknowledge_sync} !== 3'b000) begin
          fail("the window read was never seen waiting in HANDSHAKE_REQUEST with no acknowledge on its way");
        end else begin
          split_sample_reset_at(edge_ns, split_done);
          if (split_done) begin
            `SPLIT_TAKE_LATE(u_cdc.win_done)
            `SPLIT_TAKE_LATE(u_cdc.win_error)
            #(300.0 - 3.0 * SPLIT_NS) {early_rst_sample_n, late_rst_sample_n} = 2'b11;
          end
        end
      end
    join

    if (!split_done) return;
    if (!response.ended) begin
      fail($sformatf("hreadyout still 0 %0d clk_fabric cycles after the read", STUCK_CYCLES));
      return;
    end
    if (!response.error) fail("window read across the sample reset ended OKAY");
    if (response.end_ns - edge_ns > RESET_ERROR_CYCLES * FABRIC_PERIOD_NS)
      fail($sformatf("window read ended %0.0f clk_fabric cycles after the reset, more than %0d",
                     (response.end_ns - edge_ns) / FABRIC_PERIOD_NS, RESET_ERROR_CYCLES));
    note($sformatf("window read ended with %s %0.1f clk_fabric cycles after the reset",
                   response.error ? "ERROR" : "OKAY", (response.end_ns - edge_ns) / FABRIC_PERIOD_NS));

    // The handshake must serve the next read
    wait_status(SAMPLE_RESET, 1'b0, status);
    bus_transfer(1'b0, WINDOW, 'x, BUS_WAITS, after);
    if (!after.ended || after.error)
      fail($sformatf("window read after the sample reset %s", after.ended ? "got ERROR" : "did not end"));
    else
      note($sformatf("next window read OKAY after %0d wait states", after.waits));
  endtask

  // Case d: short fabric reset while a window read of one lag is under way,
  // then a read of the next lag whose address phase ends at the first
  // clk_fabric edge after the release. That read must end with its own word
  // or with ERROR. Neither reset touches the banks, so one acquisition serves
  // the whole sweep.
  function automatic logic [15:0] window_address(input int lag);
    return WINDOW | 16'(4 * lag);
  endfunction

  int stale_steps      = 0;
  int stale_okay       = 0;
  int stale_errors     = 0;
  int stale_most_waits = 0;

  task automatic stale_window_step(input real offset_ns, input int pulse_cycles,
                                   input logic [31:0] cut_word, input logic [31:0] next_word);
    bus_response_t cut;
    bus_response_t next;
    bus_response_t after;
    real           reset_ns;
    string         label;

    stale_steps++;
    label = (pulse_cycles == 0) ? $sformatf("%0.1f ns", offset_ns)
                                : $sformatf("%0.1f ns for %0d cycle(s)", offset_ns, pulse_cycles);
    fork
      bus_transfer(1'b0, window_address(CUT_LAG), 'x, BUS_WAITS, cut);
      begin
        @(posedge early.u_cdc.request);
        #(offset_ns);
        reset_ns = $realtime;
        {early_rst_fabric_n, late_rst_fabric_n} = 2'b00;
        if (pulse_cycles == 0) begin
          #(SHORT_PULSE_NS);
        end else begin
          repeat (pulse_cycles) @(posedge clk_fabric);
          #(DRIVE_DELAY_NS);
        end
        {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
        bus_address(1'b0, window_address(NEXT_LAG));
      end
    join
    if (!cut.ended || cut.end_ns < reset_ns)
      fail($sformatf("read of lag %0d %s before the fabric reset at %s",
                     CUT_LAG, cut.ended ? "ended" : "was not cut", label));

    bus_data_phase(1'b0, 'x, WINDOW_WAITS, next);
    if (!next.ended)
      fail($sformatf("read of lag %0d after a fabric reset at %s: hreadyout still 0 after %0d wait states",
                     NEXT_LAG, label, WINDOW_WAITS));
    else if (!next.error && next.data !== next_word)
      fail($sformatf("read of lag %0d after a fabric reset at %s got OKAY with %h%s, not its own word %h",
                     NEXT_LAG, label, next.data,
                     (next.data === cut_word) ? $sformatf(" (lag %0d's word)", CUT_LAG) : "", next_word));

    if (next.ended) begin
      if (next.error) stale_errors++;
      else if (next.data === next_word) stale_okay++;
      if (next.waits > stale_most_waits) stale_most_waits = next.waits;
    end

    // the handshake must serve the next read
    bus_transfer(1'b0, window_address(NEXT_LAG), 'x, BUS_WAITS, after);
    if (!after.ended || after.error || after.data !== next_word)
      fail($sformatf("read of lag %0d after the one at %s %s", NEXT_LAG, label,
                     !after.ended ? "did not end" : after.error ? "got ERROR" : $sformatf("got %h", after.data)));
  endtask

  task automatic run_stale_window();
    logic [31:0] status;
    logic [31:0] cut_word;
    logic [31:0] next_word;
    int          limit;

    configure(16);
    strobe();
    limit = strobe_cycle + preamble_words - 1 + MAX_LATENCY;
    wait (results > 0 || sample_cycle > limit);
    if (results == 0) begin
      fail($sformatf("no result within %0d cycles of the strobe", limit - strobe_cycle));
      return;
    end
    write_register(CTRL, 32'd0);
    wait_status(BUSY, 1'b0, status);

    read_register(window_address(CUT_LAG), cut_word);
    read_register(window_address(NEXT_LAG), next_word);
    if (cut_word === next_word) begin
      fail($sformatf("lags %0d and %0d both hold %h", CUT_LAG, NEXT_LAG, cut_word));
      return;
    end
    note($sformatf("lags %0d and %0d hold %h and %h", CUT_LAG, NEXT_LAG, cut_word, next_word));

    for (int offset = 0; offset < STALE_OFFSETS; offset++)
      stale_window_step(offset + 0.5, 0, cut_word, next_word);
    for (int offset = 0; offset < STALE_OFFSETS; offset += LONG_PULSE_STRIDE)
      for (int cycles = 1; cycles <= LONG_PULSE_CYCLES; cycles++)
        stale_window_step(offset + 0.5, cycles, cut_word, next_word);
    note($sformatf("%0d resets: next read OKAY with its own word %0d times, ERROR %0d times, at most %0d wait states",
                   stale_steps, stale_okay, stale_errors, stale_most_waits));
  endtask

  // Case e: sample reset pulses shorter and longer than a clk_fabric cycle,
  // after a fabric reset has cleared the last result. The fabric must see
  // each one, and none may bring the cleared result back.
  localparam int  PULSE_COUNT         = 3;
  localparam real PULSE_NS [PULSE_COUNT] = '{3.0, 12.0, 25.0};
  localparam real PULSE_AFTER_EDGE_NS = 5.0;
  localparam int  PULSE_SETTLE_CYCLES = 30;

  bit sample_reset_seen;

  always @(posedge clk_fabric) if (early.sample_in_reset) sample_reset_seen = 1'b1;

  task automatic read_result_registers(output logic [31:0] low, output logic [31:0] high,
                                       output logic [31:0] status);
    read_register(RESULT_LO, low);
    read_register(RESULT_HI, high);
    read_register(STATUS, status);
  endtask

  task automatic short_sample_reset_step(input real width_ns);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          results_before;
    int          limit;

    configure(16);
    results_before = results;
    strobe();
    limit = strobe_cycle + preamble_words - 1 + MAX_LATENCY;
    wait (results > results_before || sample_cycle > limit);
    if (results == results_before) begin
      fail($sformatf("no result within %0d cycles of the strobe", limit - strobe_cycle));
      return;
    end
    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0, status);
    wait_status(BUSY, 1'b0, status);
    read_register(RESULT_HI, high);
    if (high !== case_line[LINE_RESULT_HI]) begin
      fail($sformatf("RESULT_HI %h before the resets, expected %h", high, case_line[LINE_RESULT_HI]));
      return;
    end

    // clear the result by a fabric reset
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b00;
    repeat (2) @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
    read_result_registers(low, high, status);
    if ({low, high, status} !== '0) begin
      fail($sformatf("RESULT_LO %h, RESULT_HI %h, STATUS %h after the fabric reset", low, high, status));
      return;
    end

    // the pulse falls between two clk_fabric edges
    sample_reset_seen = 1'b0;
    @(posedge clk_fabric);
    #(PULSE_AFTER_EDGE_NS) {early_rst_sample_n, late_rst_sample_n} = 2'b00;
    #(width_ns) {early_rst_sample_n, late_rst_sample_n} = 2'b11;
    repeat (PULSE_SETTLE_CYCLES) @(posedge clk_fabric);
    read_result_registers(low, high, status);
    if (!sample_reset_seen)
      fail($sformatf("the fabric never saw a %0.0f ns sample reset", width_ns));
    if ({low, high, status} !== '0)
      fail($sformatf("RESULT_LO %h, RESULT_HI %h, STATUS %h after a %0.0f ns sample reset",
                     low, high, status, width_ns));
    else
      note($sformatf("%0.0f ns sample reset seen, RESULT_LO, RESULT_HI and STATUS 0", width_ns));
  endtask

  task automatic run_short_sample_reset();
    for (int pulse = 0; pulse < PULSE_COUNT; pulse++) short_sample_reset_step(PULSE_NS[pulse]);
  endtask


  // Case f: sample reset in the cycle after a busy answer's acknowledge has
  // reached the fabric, with the reset's assertion taken at E by the
  // acknowledge synchronizer and not by the fabric's view of the sample
  // reset. The read was answered busy, so it must end with ERROR.
  localparam int BUSY_LAG          = 5;
  localparam int BUSY_READ_CYCLES  = 20;
  localparam int BUSY_PHASE_CYCLES = 400;

  task automatic run_busy_window_reset();
    bus_response_t response;
    logic [31:0]   status;
    logic [31:0]   idle_word;
    real           edge_ns;
    bit            split_done = 1'b0;
    int            limit;
    int            waited     = 0;

    configure(16);
    strobe();
    limit = strobe_cycle + preamble_words - 1 + MAX_LATENCY;
    wait (results > 0 || sample_cycle > limit);
    if (results == 0) begin
      fail($sformatf("no result within %0d cycles of the strobe", limit - strobe_cycle));
      return;
    end
    read_register(window_address(BUSY_LAG), idle_word);
    note($sformatf("idle read of lag %0d OKAY with %h", BUSY_LAG, idle_word));

    strobe();
    wait_sample_cycles(BUSY_READ_CYCLES);
    // The fabric edges a few cycles on must keep clear of clk_sample
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (edge_distance($realtime + 4.0 * FABRIC_PERIOD_NS, 0.0, SAMPLE_PERIOD_NS / 2.0) < EDGE_CLEARANCE_NS + 0.5
               && waited < BUSY_PHASE_CYCLES);

    fork
      bus_transfer(1'b0, window_address(BUSY_LAG), 'x, STUCK_CYCLES, response);
      begin
        waited = 0;
        do begin
          @(negedge clk_fabric);
          waited++;
        end while (!(early.u_cdc.acknowledge_sync && early.u_cdc.handshake.name() == "HANDSHAKE_REQUEST")
                   && waited < 20);
        edge_ns = $realtime + FABRIC_PERIOD_NS / 2.0;
        if (waited >= 20 || early.u_cdc.answer_busy !== 1'b1 || early.busy !== 1'b1) begin
          fail("the window read was never seen answered busy with its acknowledge at the fabric");
        end else begin
          split_sample_reset_at(edge_ns, split_done);
          if (split_done) begin
`ifndef SPLIT_TWO_STAGE_VIEW
            `SPLIT_TAKE_LATE(u_sample_reset_fabric_sync.stage1)
`else
            fail("case f needs the fabric's reset synchronizer and the two flops after it");
`endif
            #(300.0 - 3.0 * SPLIT_NS) {early_rst_sample_n, late_rst_sample_n} = 2'b11;
          end
        end
      end
    join

    if (!split_done) return;
    if (!response.ended) begin
      fail($sformatf("hreadyout still 0 %0d clk_fabric cycles after the read", STUCK_CYCLES));
      return;
    end
    if (!response.error)
      fail($sformatf("busy window read across a sample reset ended OKAY with %h%s", response.data,
                     (response.data === idle_word) ? ", the idle read's word" : ""));
    note($sformatf("busy window read ended with %s %0.1f clk_fabric cycles after the reset",
                   response.error ? "ERROR" : "OKAY", (response.end_ns - edge_ns) / FABRIC_PERIOD_NS));
    wait_status(SAMPLE_RESET, 1'b0, status);
  endtask

  // Cases g and h: a fabric reset split at the clk_sample edge at which the
  // sample domain takes a fabric word as data, the configuration at a start
  // in g and the window lane and lag in h. Each copy must take the same word,
  // whichever side of the edge the reset fell.
  localparam int  SPLIT_TRIES  = 40;
  localparam int  TAKE_LANE    = 3;
  localparam int  TAKE_LAG     = 201;

  function automatic void compare_taken(input string what);
    differed = "";
    `SPLIT_COMPARE(u_config.symbols)
    `SPLIT_COMPARE(u_config.corr_shift)
    `SPLIT_COMPARE(u_config.threshold_scale)
    `SPLIT_COMPARE(u_config.detect_min)
    `SPLIT_COMPARE(u_config.fp_window)
    `SPLIT_COMPARE(u_config.noise_min)
    `SPLIT_COMPARE(u_config.code)
    `SPLIT_COMPARE(u_cdc.rd_lane)
    `SPLIT_COMPARE(u_cdc.rd_lag)
    if (differed != "") fail($sformatf("%s took the fabric reset at the edge:%s differ between the copies", what, differed));
    else note($sformatf("%s equal in both copies", what));
  endfunction

  task automatic run_config_take();
    int edge_cycle;
    int tries = 0;

    configure(16);
    // the strobe goes out after edge k, so the copy is taken at edge k + 2
    do @(posedge clk_sample);
    while (edge_distance($realtime + 2.0 * SAMPLE_PERIOD_NS, FABRIC_START_NS, FABRIC_PERIOD_NS / 2.0) < EDGE_CLEARANCE_NS
           && ++tries < BUSY_PHASE_CYCLES);
    #(DRIVE_DELAY_NS / 2.0) strobe_request = 1'b1;
    split_fabric_reset(edge_cycle);
    if (strobe_cycle != edge_cycle - 2 || late.u_config.symbols !== 13'd16) begin
      fail($sformatf("the configuration copy was not taken at the split edge (strobe in cycle %0d, edge %0d, symbols %0d)",
                     strobe_cycle, edge_cycle, late.u_config.symbols));
      return;
    end
    compare_taken("the configuration copy");
    #(100.0 - 3.0 * SPLIT_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
    wait_sample_cycles(20);
  endtask

  task automatic run_window_take();
    bus_response_t response;
    logic [31:0]   status;
    real           edge_ns;
    bit            split_done = 1'b0;

    write_register(CTRL, 32'd0);
    for (int tries = 0; tries < SPLIT_TRIES && !split_done; tries++) begin
      wait_status(SAMPLE_RESET, 1'b0, status);
      fork
        bus_transfer(1'b0, WINDOW | 16'(TAKE_LANE << 11) | 16'(4 * TAKE_LAG), 'x, BUS_WAITS, response);
        begin
          // the lane and lag are taken at the edge after request_sync rises
          do @(negedge clk_sample);
          while (!(early.u_cdc.request_sync && !early.u_cdc.request_seen && !early.u_cdc.reading));
          edge_ns = $realtime + SAMPLE_PERIOD_NS / 2.0;
          if (edge_distance(edge_ns, FABRIC_START_NS, FABRIC_PERIOD_NS / 2.0) >= EDGE_CLEARANCE_NS) begin
            #(SAMPLE_PERIOD_NS / 2.0 - SPLIT_NS) early_rst_fabric_n = 1'b0;
            #(SPLIT_NS);
            #(SPLIT_NS) late_rst_fabric_n = 1'b0;
            #(SPLIT_NS);
            if (last_sample_edge_ns < edge_ns - 0.01 || !clk_sample)
              fail($sformatf("clk_sample edge expected at %0.3f ns, last one at %0.3f ns", edge_ns, last_sample_edge_ns));
            if (late.u_cdc.rd_lane !== 4'(TAKE_LANE) || late.u_cdc.rd_lag !== 9'(TAKE_LAG))
              fail($sformatf("the late copy took lane %0d and lag %0d at the split edge", late.u_cdc.rd_lane, late.u_cdc.rd_lag));
            compare_taken("the window lane and lag");
            split_done = 1'b1;
            #(100.0 - 3.0 * SPLIT_NS) {early_rst_fabric_n, late_rst_fabric_n} = 2'b11;
          end
        end
      join
      // let the clocks' phase move on before the next try
      if (!split_done) repeat (70) @(posedge clk_fabric);
    end
    if (!split_done) fail($sformatf("no try of %0d found the edge clear of clk_fabric", SPLIT_TRIES));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", split_case)) split_case = "none";
    if (load_case("tests/cases/short16.txt")) begin
      reset_both();
      case (split_case)
        "a":     run_fold_abort();
        "b":     run_ring_abort();
        "c":     run_window_reset();
        "d":     run_stale_window();
        "e":     run_short_sample_reset();
        "f":     run_busy_window_reset();
        "g":     run_config_take();
        "h":     run_window_take();
        default: fail("unknown case, give +case=a, b, c, d, e, f, g or h");
      endcase
    end
    finish_run();
  end

  `undef SPLIT_COMPARE
  `undef SPLIT_TAKE_LATE

endmodule
