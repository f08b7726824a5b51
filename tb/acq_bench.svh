// Testbench body shared by the bullace_acq tops, included inside the module

  // Register map
  localparam logic [15:0] CTRL            = 16'h0000;
  localparam logic [15:0] STATUS          = 16'h0004;
  localparam logic [15:0] SYMBOLS         = 16'h0008;
  localparam logic [15:0] SPACING         = 16'h000C;
  localparam logic [15:0] CORR_SHIFT      = 16'h0010;
  localparam logic [15:0] THRESHOLD_SCALE = 16'h0014;
  localparam logic [15:0] DETECT_MIN      = 16'h0018;
  localparam logic [15:0] FP_WINDOW       = 16'h001C;
  localparam logic [15:0] NOISE_MIN       = 16'h0020;
  localparam logic [15:0] INFO            = 16'h0024;
  localparam logic [15:0] RESULT_LO       = 16'h0040;
  localparam logic [15:0] RESULT_HI       = 16'h0044;
  localparam logic [15:0] NOISE_FLOOR     = 16'h0048;
  localparam logic [15:0] LANE_OFFSET     = 16'h0080;
  localparam logic [15:0] CODE            = 16'h0100;
  localparam logic [15:0] WINDOW          = 16'h8000;

  // Configuration registers, in the order of their case file lines
  localparam int CONFIG_COUNT = 7;
  localparam logic [15:0] CONFIG_ADDRESS [CONFIG_COUNT] =
    '{SYMBOLS, SPACING, CORR_SHIFT, THRESHOLD_SCALE, DETECT_MIN, FP_WINDOW, NOISE_MIN};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] =
    '{32'h1FFF, 32'hFF, 32'hF, 32'hFF, 32'hFFFF_FFFF, 32'hFF, 32'hFFFF};
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] =
    '{32'd64, 32'd40, 32'd2, 32'd192, 32'd256, 32'd64, 32'd1};

  // STATUS bits
  localparam int RUNNING      = 0;
  localparam int BUSY         = 1;
  localparam int SAMPLE_RESET = 2;
  localparam int DETECTED     = 3;

  // Case file lines
  localparam int LINE_LANES        = 0;
  localparam int LINE_SEED         = 1;
  localparam int LINE_SYMBOLS      = 2;
  localparam int LINE_FP_WINDOW    = 7;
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
  localparam int LINE_NOISE_FLOOR  = 45;
  localparam int LINE_LANE_OFFSET  = 46;
  localparam int LINE_WINDOWS      = 60;
  localparam int LINE_WINDOW       = 61;
  localparam int LINE_RESULT_COUNT = 77;
  localparam int CASE_LINES        = 78;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int  CHIPS_PER_SYMBOL = 508;
  localparam int  CHIPS_PER_FOLD   = 2540;
  localparam int  MAX_LATENCY      = 1600;
  localparam int  MAX_FAILURES     = 25;
  localparam real SAMPLE_RATE_MHZ  = 99.84;

  // Inputs change this long after a rising edge, and outputs are read at
  // the falling edge, so no value is taken in the same step as it changes.
  localparam real DRIVE_DELAY_NS = 1.0;

  // Every sample before the strobe word is I = 3, Q = -4
  localparam logic [5:0] IDLE_SAMPLE = 6'b011_100;

  // Ports
  logic        clk_sample   = 1'b0;
  logic        rst_sample_n = 1'b1;
  logic [29:0] fe_sample    = {5{IDLE_SAMPLE}};
  logic        fe_agc_hold;
  logic        fe_acquired;
  logic        nb_start     = 1'b0;
  logic [15:0] nb_offset    = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready    = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic        rst_fabric_n = 1'b1;
  logic        hsel         = 1'b0;
  logic [15:0] haddr        = '0;
  logic [1:0]  htrans       = HTRANS_IDLE;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = 3'd2;
  logic [31:0] hwdata       = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  localparam int MAX_LANES = 14;

  // Clocks
  real sample_period_ns = 10.016;
  bit  sample_clock_on  = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", sample_period_ns));
    forever begin
      #(sample_period_ns / 2.0) clk_sample = 1'b1;
      #(sample_period_ns / 2.0) clk_sample = 1'b0;
      wait (sample_clock_on);
    end
  end

  // The fabric clock starts 3.3 ns late, and its edges then slide past the
  // sample clock's by 32 ps a period.
  initial begin
    #3.3;
    forever #10.0 clk_fabric = ~clk_fabric;
  end

  // Failures and watchdog
  int  failures    = 0;
  real deadline_ns = 300_000.0;

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
      $error("%0d failed checks", failures);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) finish_run();
  endfunction

  function automatic void extend_watchdog(real nanoseconds);
    if ($realtime + nanoseconds > deadline_ns) deadline_ns = $realtime + nanoseconds;
  endfunction

  initial begin
    forever begin
      #10_000.0;
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run stalled");
        finish_run();
      end
    end
  end

  // Case file and stimulus parameters
  logic [31:0] case_line [0:CASE_LINES-1];
  string       case_name;
  int          lanes = 0;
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

  function automatic bit load_case(string name);
    for (int line = 0; line < CASE_LINES; line++) case_line[line] = 32'hFFFF_FFFF;
    $readmemh({CASE_FOLDER, "/", name, ".txt"}, case_line);
    case_name = name;

    if (case_line[LINE_RESULT_COUNT] !== 32'd1) begin
      fail($sformatf("case %s: %s/%s.txt missing or incomplete", name, CASE_FOLDER, name));
      return 1'b0;
    end
    if (case_line[LINE_LANES] != 32'(lanes)) begin
      fail($sformatf("case %s was made for %0d lanes, the design has %0d", name,
                     case_line[LINE_LANES], lanes));
      return 1'b0;
    end

    preamble_symbols = int'(case_line[LINE_SYMBOLS]);
    preamble_words   = (CHIPS_PER_SYMBOL * preamble_symbols + 4) / 5;
    stimulus_seed    = case_line[LINE_SEED];
    stimulus_drift   = longint'(signed'(case_line[LINE_DRIFT]));
    noise_amplitude  = int'(signed'(case_line[LINE_NOISE]));
    dc_i             = int'(signed'(case_line[LINE_DC_I]));
    dc_q             = int'(signed'(case_line[LINE_DC_Q]));
    path_count       = int'(case_line[LINE_PATHS]);
    for (int p = 0; p < 4; p++) begin
      path_delay[p]  = int'(signed'(case_line[LINE_PATH + 3 * p]));
      path_gain_i[p] = int'(signed'(case_line[LINE_PATH + 3 * p + 1]));
      path_gain_q[p] = int'(signed'(case_line[LINE_PATH + 3 * p + 2]));
    end
    for (int i = 0; i < 127; i++)
      sent_code[i] = element_value(case_line[LINE_SENT_CODE + i / 16][2 * (i % 16) +: 2]);
    return 1'b1;
  endfunction

  // Stimulus generator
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

  // Sample domain bookkeeping
  typedef struct {
    logic [63:0] word;
    int          last_word_cycle;
  } expectation_t;

  typedef enum int { READY_LOW, READY_HIGH, READY_RANDOM } ready_mode_t;

  int           sample_cycle          = 0;
  bit           start_request         = 1'b0;
  bit           start_gives_result    = 1'b0;
  bit           strobe_request        = 1'b0;
  ready_mode_t  ready_mode            = READY_HIGH;
  expectation_t expectations [$];

  int  strobe_cycle          = 0;
  int  last_word_cycle       = 0;
  int  whole_fold_chips      = 0;
  int  whole_fold_end_cycle  = -1;
  bit  agc_on                = 1'b0;
  int  agc_free_until        = 0;
  bit  acquired_expected     = 1'b0;
  int  acquired_settle_until = 0;
  int  sequence_count        = 0;
  int  loads                 = 0;
  int  transfers             = 0;
  int  last_load_cycle       = -1;
  int  slot_free_from        = 0;
  int  latest_latency        = -1;
  logic [63:0] loaded_word   = '0;
  logic [63:0] transferred_words [$];
  int          transfer_cycles [$];

  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data  = '0;

  function automatic string describe(logic [63:0] word);
    return $sformatf("FIRST_PATH %0d PEAK_LAG %0d LANE %0d DETECTED %0d SATURATED %0d SEQUENCE %0d PEAK_MAG %0d",
                     word[8:0], word[17:9], word[21:18], word[22], word[23], word[31:24], word[63:32]);
  endfunction

  function automatic void take_loaded_word();
    expectation_t expected;
    logic [63:0]  word;

    sequence_count  = (sequence_count + 1) % 256;
    loads++;
    last_load_cycle = sample_cycle;
    loaded_word     = res_data;
    acquired_expected     = res_data[22];
    acquired_settle_until = sample_cycle + 1;

    if (expectations.size() == 0) begin
      fail($sformatf("unexpected result word: %s", describe(res_data)));
      return;
    end
    expected = expectations.pop_front();
    word = expected.word;
    word[31:24] = 8'(sequence_count);
    if (res_data !== word)
      fail($sformatf("result word %h, expected %h\n  seen     %s\n  expected %s",
                     res_data, word, describe(res_data), describe(word)));

    // A result held behind a full slot has no latency of its own
    if (slot_free_from <= expected.last_word_cycle) begin
      latest_latency = sample_cycle - expected.last_word_cycle;
      if (latest_latency > MAX_LATENCY)
        fail($sformatf("result came %0d cycles after the last preamble word", latest_latency));
    end
  endfunction

  // Observe the outputs of the current sample cycle
  function automatic void observe_sample_cycle();
    bit agc_expected;

    if (rst_sample_n !== 1'b1) begin
      if (sample_cycle > 4 && {res_valid, fe_agc_hold, fe_acquired} !== 3'b000)
        fail($sformatf("res_valid %b fe_agc_hold %b fe_acquired %b during the sample reset",
                       res_valid, fe_agc_hold, fe_acquired));
      previous_valid    = 1'b0;
      previous_ready    = 1'b0;
      agc_on            = 1'b0;
      acquired_expected = 1'b0;
      sequence_count    = 0;
      slot_free_from    = sample_cycle;
      return;
    end

    if ($isunknown({res_valid, fe_agc_hold, fe_acquired})) begin
      fail($sformatf("control output unknown: res_valid %b fe_agc_hold %b fe_acquired %b",
                     res_valid, fe_agc_hold, fe_acquired));
      return;
    end
    if (res_valid && $isunknown(res_data)) fail($sformatf("res_data %h has unknown bits", res_data));

    // fe_agc_hold is 1 in cycles T + 3 to T + NW + 2
    if (sample_cycle > agc_free_until) begin
      agc_expected = agc_on && sample_cycle >= strobe_cycle + 3 && sample_cycle <= last_word_cycle + 3;
      if (fe_agc_hold !== agc_expected)
        fail($sformatf("fe_agc_hold %b in cycle %0d, expected %b (strobe in cycle %0d, last word in %0d)",
                       fe_agc_hold, sample_cycle, agc_expected, strobe_cycle, last_word_cycle));
    end

    // Result link
    if (previous_valid && !previous_ready) begin
      if (!res_valid) fail("res_valid fell before the word was taken");
      else if (res_data !== previous_data)
        fail($sformatf("res_data changed from %h to %h while waiting for res_ready", previous_data, res_data));
    end
    if (res_valid && (!previous_valid || previous_ready)) begin
      take_loaded_word();
      slot_free_from = 32'h7FFF_FFFF;
    end
    if (res_valid && res_ready) begin
      transfers++;
      transferred_words.push_back(res_data);
      transfer_cycles.push_back(sample_cycle);
      slot_free_from      = sample_cycle + 1;
    end

    if (sample_cycle > acquired_settle_until && fe_acquired !== acquired_expected)
      fail($sformatf("fe_acquired %b in cycle %0d, expected %b", fe_acquired, sample_cycle, acquired_expected));

    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data  = res_data;
  endfunction

  // Fold 0's first lag reaches the lanes' input registers in this cycle after
  // the strobe.
  localparam int FIRST_LAG_CYCLE = 517;

  // The abort reaches the lanes a few cycles after the CTRL write ends
  localparam int ABORT_LAGS_BEFORE = 2;
  localparam int ABORT_LAGS_AFTER  = 8;

  // Drive the inputs of the sample cycle that has just begun
  task automatic drive_sample_cycle();
    logic [29:0] word;

    nb_start  = 1'b0;
    nb_offset = 16'($urandom);

    if (start_request) begin
      start_request = 1'b0;
      nb_start  = 1'b1;
      nb_offset = case_line[LINE_NB_OFFSET][15:0];
      stream_on  = 1'b1;
      chip_index = 0;
      prng_state = stimulus_seed;

      strobe_cycle          = sample_cycle;
      last_word_cycle       = sample_cycle + preamble_words - 1;
      whole_fold_chips      = CHIPS_PER_FOLD * (preamble_symbols / 5);
      whole_fold_end_cycle  = -1;
      agc_on                = 1'b1;
      acquired_expected     = 1'b0;
      acquired_settle_until = sample_cycle + 3;
      if (start_gives_result) begin
        expectation_t expected;
        expected.word = {case_line[LINE_RESULT_HI], 8'h00, case_line[LINE_RESULT_LO][23:0]};
        expected.last_word_cycle = last_word_cycle;
        expectations.push_back(expected);
      end
    end else if (strobe_request) begin
      strobe_request = 1'b0;
      nb_start = 1'b1;
    end

    for (int k = 0; k < 5; k++) word[6 * k +: 6] = stream_on ? next_chip() : IDLE_SAMPLE;
    fe_sample = word;
    if (stream_on && whole_fold_end_cycle < 0 && whole_fold_chips > 0 && chip_index >= longint'(whole_fold_chips))
      whole_fold_end_cycle = sample_cycle;

    case (ready_mode)
      READY_LOW:  res_ready = 1'b0;
      READY_HIGH: res_ready = 1'b1;
      default:    res_ready = 1'($urandom);
    endcase
  endtask

  always @(posedge clk_sample) begin
    sample_cycle++;
    #(DRIVE_DELAY_NS) drive_sample_cycle();
  end

  always @(negedge clk_sample) observe_sample_cycle();

  // AHB-Lite protocol checks, on what the next rising edge will take
  bit          fabric_data_phase   = 1'b0;
  bit          fabric_first_cycle  = 1'b0;
  bit          fabric_error_second = 1'b0;
  logic [31:0] previous_hrdata     = '0;

  always @(negedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1) begin
      fabric_data_phase   = 1'b0;
      fabric_first_cycle  = 1'b0;
      fabric_error_second = 1'b0;
      previous_hrdata     = hrdata;
    end else if ($isunknown({hreadyout, hresp})) begin
      fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
    end else begin
      // hrdata is loaded only with a response
      if (hrdata !== previous_hrdata && !hresp && !(fabric_data_phase && hreadyout))
        fail($sformatf("hrdata changed from %h to %h outside a response", previous_hrdata, hrdata));
      previous_hrdata = hrdata;

      if (fabric_data_phase) begin
        if (fabric_first_cycle && hreadyout) fail("transfer answered without a wait state");
        if (fabric_error_second && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
        if (!fabric_error_second && hresp && hreadyout) fail("ERROR response without its first cycle");
        fabric_error_second = hresp && !hreadyout;
        fabric_first_cycle  = 1'b0;
        if (hreadyout) fabric_data_phase = 1'b0;
      end else if (!hreadyout || hresp) begin
        fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      end
      if (hreadyout && hsel && htrans[1]) begin
        fabric_data_phase  = 1'b1;
        fabric_first_cycle = 1'b1;
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } bus_transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] data;
    int          waits;
  } bus_response_t;

  bus_transfer_t bus_queue     [$];
  bus_response_t bus_responses [$];

  function automatic void queue_transfer(bit write, logic [15:0] address, logic [31:0] data,
                                         logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ,
                                         bit select = 1'b1);
    bus_transfer_t transfer;
    transfer.write   = write;
    transfer.address = address;
    transfer.data    = data;
    transfer.size    = size;
    transfer.trans   = trans;
    transfer.select  = select;
    bus_queue.push_back(transfer);
  endfunction

  task automatic bus_present(int index);
    if (index < 0) begin
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      haddr  = 16'($urandom);
      hwrite = 1'($urandom);
      hsize  = 3'd2;
    end else begin
      hsel   = bus_queue[index].select;
      htrans = bus_queue[index].trans;
      haddr  = bus_queue[index].address;
      hwrite = bus_queue[index].write;
      hsize  = bus_queue[index].size;
    end
  endtask

  // Run the queued transfers back to back, each address phase overlapping
  // the previous data phase. The bus is read at the falling edge and driven
  // just after the rising edge.
  task automatic bus_run();
    bus_response_t response;
    int presented = 0;
    int in_data   = -1;
    int waits     = 0;

    bus_responses.delete();
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) bus_present(0);
    while (presented >= 0 || in_data >= 0) begin
      @(negedge clk_fabric);
      if (hreadyout !== 1'b1) begin
        waits++;
        if (waits > 300) begin
          fail("bus transfer never ended");
          finish_run();
        end
        continue;
      end

      if (in_data >= 0) begin
        response.error = hresp;
        response.data  = hrdata;
        response.waits = waits;
        bus_responses.push_back(response);
      end
      in_data = -1;
      waits   = 0;

      @(posedge clk_fabric);
      #(DRIVE_DELAY_NS);
      if (presented >= 0) begin
        if (bus_queue[presented].select && bus_queue[presented].trans[1]) begin
          in_data = presented;
          hwdata = bus_queue[presented].write ? bus_queue[presented].data : 32'($urandom);
        end else begin
          response.error = 1'b0;
          response.data  = 'x;
          response.waits = 0;
          bus_responses.push_back(response);
        end
        presented = presented + 1 < bus_queue.size() ? presented + 1 : -1;
        bus_present(presented);
      end
    end
    bus_queue.delete();
  endtask

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output bus_response_t response);
    queue_transfer(write, address, data, size);
    bus_run();
    response = bus_responses[0];
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bus_response_t response;
    bus_access(1'b0, address, 'x, 3'd2, response);
    if (response.error) fail($sformatf("read of %h got ERROR", address));
    if (address < WINDOW && $isunknown(response.data))
      fail($sformatf("read of %h returned %h", address, response.data));
    data = response.data;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bus_response_t response;
    bus_access(1'b1, address, data, 3'd2, response);
    if (response.error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic expect_refused(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size, input string what);
    bus_response_t response;
    bus_access(write, address, data, size, response);
    if (!response.error)
      fail($sformatf("%s %s of %h (size %0d) was not refused", what, write ? "write" : "read", address, size));
  endtask

  function automatic logic [15:0] window_address(int lane, int lag);
    return WINDOW + 16'(lane * 16'h0800) + 16'(lag * 4);
  endfunction

  task automatic wait_status(input int field, input bit value);
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      read_register(STATUS, status);
      if (status[field] === value) return;
    end
    fail($sformatf("STATUS bit %0d never became %b (STATUS %h)", field, value, status));
  endtask

  // Engine control
  task automatic enable_engine();
    write_register(CTRL, 32'd1);
    wait_status(RUNNING, 1'b1);
  endtask

  task automatic disable_engine();
    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0);
    wait_status(BUSY, 1'b0);
  endtask

  task automatic configure_case();
    for (int i = 0; i < CONFIG_COUNT; i++) write_register(CONFIG_ADDRESS[i], case_line[LINE_SYMBOLS + i]);
    for (int w = 0; w < 8; w++) write_register(CODE + 16'(4 * w), case_line[LINE_CODE + w]);
    for (int i = 0; i < CONFIG_COUNT; i++)
      check_register(CONFIG_ADDRESS[i], case_line[LINE_SYMBOLS + i] & CONFIG_MASK[i]);
    for (int w = 0; w < 8; w++)
      check_register(CODE + 16'(4 * w), case_line[LINE_CODE + w] & (w == 7 ? 32'h3FFF_FFFF : 32'hFFFF_FFFF));
  endtask

  task automatic start_acquisition(input bit gives_result);
    @(posedge clk_sample);
    start_gives_result = gives_result;
    start_request = 1'b1;
    wait (start_request == 1'b0);
  endtask

  task automatic strobe_pulse();
    @(posedge clk_sample);
    strobe_request = 1'b1;
    wait (strobe_request == 1'b0);
  endtask

  task automatic wait_sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic wait_for_loads(input int count, input int limit);
    for (int waited = 0; loads < count && waited < limit; waited++) @(posedge clk_sample);
    if (loads < count) fail($sformatf("case %s: no result within %0d cycles", case_name, limit));
  endtask

  task automatic wait_for_transfers(input int count, input int limit);
    for (int waited = 0; transfers < count && waited < limit; waited++) @(posedge clk_sample);
    if (transfers < count) fail($sformatf("result word not taken within %0d cycles", limit));
  endtask

  function automatic void agc_release(int cycles);
    agc_on         = 1'b0;
    agc_free_until = sample_cycle + cycles;
  endfunction

  // Result registers after a load. STATUS is read until it shows the new
  // SEQUENCE and BUSY has fallen, since they cross separately.
  task automatic check_result_registers(input bit running);
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] expected_lo;

    expected_lo = {8'(sequence_count), case_line[LINE_RESULT_LO][23:0]};
    expected_status = {16'h0, 8'(sequence_count), 4'h0, expected_lo[22], 1'b0, 1'b0, running};
    for (int tries = 0; tries < 40; tries++) begin
      read_register(STATUS, status);
      if (status === expected_status) break;
    end
    if (status !== expected_status)
      fail($sformatf("case %s: STATUS %h, expected %h", case_name, status, expected_status));

    check_register(RESULT_LO, expected_lo);
    check_register(RESULT_HI, case_line[LINE_RESULT_HI]);
    check_register(NOISE_FLOOR, case_line[LINE_NOISE_FLOOR]);
    for (int k = 0; k < lanes; k++) check_register(LANE_OFFSET + 16'(4 * k), case_line[LINE_LANE_OFFSET + k]);
  endtask

  task automatic check_windows();
    for (int i = 0; i < int'(case_line[LINE_WINDOWS]); i++) begin
      logic [31:0] place = case_line[LINE_WINDOW + 2 * i];
      check_register(window_address(int'(place[31:16]), int'(place[15:0])), case_line[LINE_WINDOW + 2 * i + 1]);
    end
  endtask

  function automatic int result_limit();
    return preamble_words + MAX_LATENCY + 100;
  endfunction

  task automatic acquire();
    start_acquisition(1'b1);
    wait_for_loads(loads + 1, result_limit());
  endtask

  task automatic set_up_case(input string name, output bit loaded);
    loaded = load_case(name);
    if (!loaded) return;
    extend_watchdog((preamble_words + 20_000) * sample_period_ns);
    disable_engine();
    configure_case();
    enable_engine();
  endtask

  // One case from set-up to window checks
  task automatic run_case(input string name);
    int taken;
    bit loaded;

    set_up_case(name, loaded);
    if (!loaded) return;

    taken = transfers;
    ready_mode = READY_HIGH;
    acquire();
    wait_for_transfers(taken + 1, 10);
    check_result_registers(1'b1);
    check_windows();
    $display("case %s: %s, %0d cycles after the last preamble word", name, describe(loaded_word), latest_latency);
  endtask

  // Runs
  task automatic run_workload();
    real rate;

    run_case("workload");
    if (latest_latency < 0) fail("no latency measured");
    if (whole_fold_end_cycle < 0) fail("the workload has no whole fold");
    rate = real'(whole_fold_chips) / real'(whole_fold_end_cycle - strobe_cycle + 1) * SAMPLE_RATE_MHZ;
    if (rate < SAMPLE_RATE_MHZ * 5.0 - 0.05) fail($sformatf("sample rate %.1f Msps", rate));
    $display("FIGURE latency_cycles %0d", latest_latency);
    $display("FIGURE sample_rate_msps %.1f", rate);
  endtask

  task automatic run_timed(input string name);
    run_case(name);
    if (latest_latency < 0) fail("no latency measured");
    $display("FIGURE latency_cycles %0d", latest_latency);
  endtask

  // The worst case needs 5n + 1 symbols, so that the last fold waits for the
  // ring, and FP_WINDOW at 255.
  task automatic run_latency();
    run_timed("latency");
    if (preamble_symbols % 5 != 1 || case_line[LINE_FP_WINDOW] != 32'd255)
      fail($sformatf("case latency has %0d symbols and FP_WINDOW %0d, not the worst case",
                     preamble_symbols, case_line[LINE_FP_WINDOW]));
  endtask

  task automatic run_cases(input string names [$]);
    int first = sequence_count;
    foreach (names[i]) begin
      run_case(names[i]);
      if (sequence_count != (first + i + 1) % 256)
        fail($sformatf("SEQUENCE %0d after case %s, expected %0d", sequence_count, names[i], first + i + 1));
    end
  endtask

  // Resets
  task automatic assert_sample_reset(input bit in_scan = 1'b0);
    @(posedge clk_sample);
    #(sample_period_ns * 0.37);
    scan_mode    = in_scan;
    rst_sample_n = 1'b0;
    #0.5;
    if ({res_valid, fe_agc_hold, fe_acquired} !== 3'b000)
      fail($sformatf("res_valid %b fe_agc_hold %b fe_acquired %b did not fall with rst_sample_n%s",
                     res_valid, fe_agc_hold, fe_acquired, in_scan ? " in scan mode" : ""));

    // The synchronizer was reset along with the pin, so leaving scan mode
    // here keeps the sample domain in reset.
    scan_mode = 1'b0;
  endtask

  // Release at a clock edge; with strobe set, nb_start is 1 in the first
  // cycle after the release and must be ignored
  task automatic release_sample_reset(input bit strobe);
    @(posedge clk_sample);
    strobe_request = strobe;
    #(DRIVE_DELAY_NS) rst_sample_n = 1'b1;
  endtask

  task automatic assert_fabric_reset();
    @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) rst_fabric_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
  endtask

  // Release with a write in the first cycle after rst_fabric_n rises
  task automatic release_fabric_reset(input logic [15:0] address, input logic [31:0] data);
    queue_transfer(1'b1, address, data);
    fork
      begin
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS) rst_fabric_n = 1'b1;
      end
      bus_run();
    join
    if (bus_responses[0].error) fail("write in the first cycle after the fabric reset got ERROR");
  endtask

  task automatic check_reset_registers(input logic [15:0] except);
    check_register(CTRL, 32'd0);
    for (int i = 0; i < CONFIG_COUNT; i++)
      if (CONFIG_ADDRESS[i] != except) check_register(CONFIG_ADDRESS[i], CONFIG_RESET[i]);
    check_register(INFO, 32'(lanes));
    check_register(RESULT_LO, 32'd0);
    check_register(RESULT_HI, 32'd0);
    check_register(NOISE_FLOOR, 32'd0);
    for (int k = 0; k < lanes; k++) check_register(LANE_OFFSET + 16'(4 * k), 32'd0);
    for (int w = 0; w < 8; w++) check_register(CODE + 16'(4 * w), 32'd0);
  endtask

  task automatic expect_no_result(input int cycles);
    int loads_before = loads;
    wait_sample_cycles(cycles);
    if (loads != loads_before) fail("an aborted acquisition produced a result");
  endtask

  // RUNNING and BUSY stay 0 on both sides of SAMPLE_RESET while clk_sample is stopped
  task automatic check_stopped_status(input bit in_reset);
    logic [31:0] status;
    wait_status(SAMPLE_RESET, in_reset);
    repeat (4) @(posedge clk_fabric);
    read_register(STATUS, status);
    if (status[2:0] !== {in_reset, 2'b00})
      fail($sformatf("STATUS %h %s a sample reset with clk_sample stopped", status, in_reset ? "in" : "after"));
  endtask

  // Sample reset in the cycle in which fold 1's first lag sits in the lanes'
  // input registers. In drift_up every lane but lane 0 then has a slip
  // pending. The reset clears the offsets, so each lane must show its bank by
  // bank address, and fold 0 wrote the same sums at the same addresses in
  // every lane, so all lanes must read alike. Lags 506 and 507 are left out
  // because the reset cuts their writes.
  task automatic check_window_after_reset();
    int          check_lags [] = '{1, 137, 300, 505};
    logic [31:0] words [MAX_LANES];
    bit          loaded;

    set_up_case("drift_up", loaded);
    if (!loaded) return;
    start_acquisition(1'b0);
    wait (sample_cycle == strobe_cycle + FIRST_LAG_CYCLE + CHIPS_PER_SYMBOL - 1);
    assert_sample_reset();
    wait_sample_cycles(6);
    release_sample_reset(1'b0);
    wait_status(RUNNING, 1'b1);

    foreach (check_lags[i]) begin
      for (int k = lanes - 1; k >= 0; k--) read_register(window_address(k, check_lags[i]), words[k]);
      for (int k = 1; k < lanes; k++)
        if (words[k] !== words[0])
          fail($sformatf("window lag %0d after a sample reset in fold 1: lane %0d reads %h, lane 0 %h",
                         check_lags[i], k, words[k], words[0]));
    end
  endtask

  task automatic run_resets();
    bus_response_t response;
    logic [31:0]   result_lo;
    int            taken;
    bit            loaded;

    set_up_case("short16", loaded);
    if (!loaded) return;
    extend_watchdog(4_000_000.0);

    // Sample reset while a word is offered
    ready_mode = READY_LOW;
    acquire();
    check_result_registers(1'b1);
    read_register(RESULT_LO, result_lo);
    wait_sample_cycles(20);
    taken = transfers;
    assert_sample_reset();
    wait_status(SAMPLE_RESET, 1'b1);
    check_register(STATUS, {16'h0, result_lo[31:24], 4'h0, result_lo[22], 3'b100});
    check_register(RESULT_LO, result_lo);
    bus_access(1'b0, window_address(0, 0), 'x, 3'd2, response);
    if (!response.error || response.waits > 3) fail("window read in the sample reset not refused at once");
    release_sample_reset(1'b1);
    wait_status(SAMPLE_RESET, 1'b0);
    wait_status(RUNNING, 1'b1);
    check_register(STATUS, {16'h0, result_lo[31:24], 4'h0, result_lo[22], 3'b001});
    if (transfers != taken) fail("a word was transferred across the sample reset");

    // Sample reset in mid-acquisition, with the previous word still offered
    acquire();
    start_acquisition(1'b0);
    wait_sample_cycles(preamble_words / 2);
    if (!(res_valid && fe_agc_hold)) fail("expected a word offered and fe_agc_hold high");
    assert_sample_reset();
    wait_sample_cycles(6);
    release_sample_reset(1'b0);
    wait_status(RUNNING, 1'b1);
    expect_no_result(preamble_words + MAX_LATENCY);
    if (transfers != taken) fail("a word was transferred across the sample reset");

    // Sample reset while the last fold of saturate waits for the ring. Its
    // three-symbol last fold ends about 200 cycles before the ring has
    // finished the fold before it. By then the banks are clamped, so a ring
    // pass left over from the reset would clamp them again in the next
    // acquisition and set SATURATED.
    set_up_case("saturate", loaded);
    if (!loaded) return;
    start_acquisition(1'b0);
    wait (sample_cycle >= last_word_cycle + 100);
    assert_sample_reset();
    wait_sample_cycles(6);
    release_sample_reset(1'b0);
    wait_status(RUNNING, 1'b1);
    expect_no_result(MAX_LATENCY);
    set_up_case("short16", loaded);
    if (!loaded) return;

    // Later acquisition after the sample resets
    ready_mode = READY_HIGH;
    acquire();
    wait_for_transfers(taken + 1, 10);
    if (sequence_count != 1) fail("first result after the sample reset does not have SEQUENCE 1");
    check_result_registers(1'b1);

    // ENABLE cleared in mid-acquisition
    start_acquisition(1'b0);
    wait_sample_cycles(preamble_words / 3);
    agc_release(40);
    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0);
    wait_status(BUSY, 1'b0);
    expect_no_result(preamble_words + MAX_LATENCY);

    // Fabric reset in mid-acquisition
    enable_engine();
    start_acquisition(1'b0);
    wait_sample_cycles(preamble_words / 2);
    agc_release(40);
    assert_fabric_reset();
    release_fabric_reset(SYMBOLS, 32'd20);
    check_register(SYMBOLS, 32'd20);
    check_reset_registers(SYMBOLS);
    wait_status(BUSY, 1'b0);
    check_register(STATUS, 32'd0);
    expect_no_result(preamble_words + MAX_LATENCY);

    // Fabric reset while a word waits for res_ready
    configure_case();
    enable_engine();
    ready_mode = READY_LOW;
    acquire();
    check_result_registers(1'b1);
    taken = transfers;
    assert_fabric_reset();
    release_fabric_reset(SPACING, case_line[LINE_SYMBOLS + 1]);
    wait_sample_cycles(100);
    if (!res_valid || transfers != taken) fail("offered word lost in the fabric reset");
    ready_mode = READY_HIGH;
    wait_for_transfers(taken + 1, 10);

    // ENABLE cleared while a word waits for res_ready
    configure_case();
    enable_engine();
    ready_mode = READY_LOW;
    acquire();
    taken = transfers;
    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0);
    wait_sample_cycles(100);
    if (!res_valid || transfers != taken) fail("offered word lost when ENABLE was cleared");
    ready_mode = READY_HIGH;
    wait_for_transfers(taken + 1, 10);
    check_result_registers(1'b0);

    // Sample reset in scan mode while a word is offered
    enable_engine();
    ready_mode = READY_LOW;
    acquire();
    taken = transfers;
    assert_sample_reset(1'b1);
    wait_sample_cycles(6);
    release_sample_reset(1'b0);
    wait_status(RUNNING, 1'b1);
    if (transfers != taken) fail("a word was transferred across the sample reset in scan mode");

    // Sample reset with clk_sample stopped. Without a sample edge after the
    // release the sample domain still has its reset enable, so RUNNING must
    // stay 0 once SAMPLE_RESET has fallen.
    sample_clock_on = 1'b0;
    #(2.0 * sample_period_ns);
    rst_sample_n = 1'b0;
    #0.5;
    if ({res_valid, fe_agc_hold, fe_acquired} !== 3'b000)
      fail("outputs did not fall with rst_sample_n while clk_sample was stopped");
    check_stopped_status(1'b1);
    rst_sample_n = 1'b1;
    check_stopped_status(1'b0);
    sample_clock_on = 1'b1;
    wait_status(RUNNING, 1'b1);
    ready_mode = READY_HIGH;

    check_window_after_reset();
  endtask

  // ENABLE cleared in fold 0, after an acquisition that left every bank alike.
  // Fold 0 writes the same sums at the same addresses in every lane, so every
  // lane must still read alike around the lag that the abort cut, where a
  // lane that wrote one lag too many would differ.
  task automatic run_aborts();
    logic [31:0] words [MAX_LANES];
    int          cut_lag;
    bit          loaded;

    set_up_case("short16", loaded);
    if (!loaded) return;
    extend_watchdog(1_000_000.0);
    acquire();
    check_result_registers(1'b1);

    start_acquisition(1'b0);
    wait (sample_cycle == strobe_cycle + FIRST_LAG_CYCLE + 200);
    agc_release(40);
    write_register(CTRL, 32'd0);
    cut_lag = sample_cycle - strobe_cycle - FIRST_LAG_CYCLE;
    wait_status(RUNNING, 1'b0);
    wait_status(BUSY, 1'b0);

    for (int step = -ABORT_LAGS_BEFORE; step <= ABORT_LAGS_AFTER; step++) begin
      int lag = cut_lag + step;
      for (int k = lanes - 1; k >= 0; k--) read_register(window_address(k, lag), words[k]);
      for (int k = 1; k < lanes; k++)
        if (words[k] !== words[0])
          fail($sformatf("window lag %0d after an abort in fold 0 at lag %0d: lane %0d reads %h, lane 0 %h",
                         lag, cut_lag, k, words[k], words[0]));
    end
  endtask

  // Register reset values, field masks and refusal rules
  task automatic check_refusals();
    logic [15:0] unmapped [] = '{16'h0028, 16'h003C, 16'h004C, 16'h007C, 16'h00C0,
                                 16'h00FC, 16'h0120, 16'h0200, 16'h4000, 16'h7FFC};
    logic [15:0] read_only [] = '{STATUS, INFO, RESULT_LO, RESULT_HI, NOISE_FLOOR, LANE_OFFSET,
                                  window_address(0, 0)};
    logic [31:0] bad_symbols [] = '{32'd0, 32'd15, 32'd4097, 32'd8191};

    // Sizes and alignment
    foreach (unmapped[i]) begin
      expect_refused(1'b0, unmapped[i], 'x, 3'd2, "unmapped");
      expect_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_refused(1'b0, SPACING, 'x, 3'(size), "non-word");
      expect_refused(1'b1, SPACING, 32'h5A, 3'(size), "non-word");
      expect_refused(1'b0, window_address(0, 0), 'x, 3'(size), "non-word");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_refused(1'b0, SPACING + 16'(offset), 'x, 3'd2, "misaligned");
      expect_refused(1'b1, SPACING + 16'(offset), 32'h5A, 3'd2, "misaligned");
      expect_refused(1'b0, window_address(0, 0) + 16'(offset), 'x, 3'd2, "misaligned");
    end

    // Read-only registers and the window
    foreach (read_only[i]) expect_refused(1'b1, read_only[i], 32'hFFFF_FFFF, 3'd2, "read-only");

    // Lanes and lags out of range
    for (int k = lanes; k < 16; k++) begin
      expect_refused(1'b0, LANE_OFFSET + 16'(4 * k), 'x, 3'd2, "lane out of range");
      expect_refused(1'b0, window_address(k, 0), 'x, 3'd2, "lane out of range");
    end
    for (int lag = 508; lag < 512; lag++) begin
      expect_refused(1'b0, window_address(0, lag), 'x, 3'd2, "lag out of range");
      expect_refused(1'b0, window_address(lanes - 1, lag), 'x, 3'd2, "lag out of range");
    end

    // SYMBOLS range
    foreach (bad_symbols[i]) expect_refused(1'b1, SYMBOLS, bad_symbols[i], 3'd2, "SYMBOLS out of range");

    check_reset_registers(16'hFFFF);
    check_register(STATUS, 32'd0);
  endtask

  task automatic check_field_masks();
    write_register(SYMBOLS, 32'hFFFF_F000);
    check_register(SYMBOLS, 32'd4096);
    write_register(SYMBOLS, 32'hFFFF_E010);
    check_register(SYMBOLS, 32'd16);
    for (int i = 1; i < CONFIG_COUNT; i++) begin
      write_register(CONFIG_ADDRESS[i], 32'hFFFF_FFFF);
      check_register(CONFIG_ADDRESS[i], CONFIG_MASK[i]);
    end
    for (int w = 0; w < 8; w++) begin
      write_register(CODE + 16'(4 * w), 32'hFFFF_FFFF);
      check_register(CODE + 16'(4 * w), w == 7 ? 32'h3FFF_FFFF : 32'hFFFF_FFFF);
    end
    write_register(CTRL, 32'hFFFF_FFFE);
    check_register(CTRL, 32'd0);
    write_register(CTRL, 32'hFFFF_FFFF);
    check_register(CTRL, 32'd1);
    write_register(CTRL, 32'd0);
    wait_status(RUNNING, 1'b0);
  endtask

  // IDLE and BUSY transfers, and a write that is not selected
  task automatic check_idle_transfers();
    queue_transfer(1'b0, INFO, 'x, 3'd2, HTRANS_IDLE);
    queue_transfer(1'b0, INFO, 'x, 3'd2, HTRANS_BUSY);
    queue_transfer(1'b0, INFO, 'x);
    queue_transfer(1'b1, CTRL, 32'd1, 3'd2, HTRANS_IDLE);
    queue_transfer(1'b1, CTRL, 32'd1, 3'd2, HTRANS_NONSEQ, 1'b0);
    queue_transfer(1'b0, CTRL, 'x);
    bus_run();
    if (bus_responses.size() != 6) fail("IDLE transfers lost their place");
    else begin
      if (bus_responses[2].error || bus_responses[2].data !== 32'(lanes)) fail("INFO between IDLE transfers");
      if (bus_responses[5].error || bus_responses[5].data !== 32'd0) fail("IDLE or deselected write changed CTRL");
    end
  endtask

  task automatic check_bus_order();
    logic [31:0] spacing = case_line[LINE_SYMBOLS + 1];

    // A refused enable during the sample reset, and writes right behind it
    assert_sample_reset();
    wait_status(SAMPLE_RESET, 1'b1);
    queue_transfer(1'b1, CTRL, 32'd1);
    queue_transfer(1'b1, SPACING, 32'h55);
    queue_transfer(1'b1, CTRL, 32'd0);
    queue_transfer(1'b0, CTRL, 'x);
    bus_run();
    if (!bus_responses[0].error) fail("ENABLE set while STATUS.SAMPLE_RESET");
    if (bus_responses[1].error) fail("configuration write after a refused enable got ERROR");
    if (bus_responses[2].error) fail("CTRL write of 0 in the sample reset got ERROR");
    if (bus_responses[3].data !== 32'd0) fail("refused enable changed CTRL");
    check_register(SPACING, 32'h55);
    release_sample_reset(1'b0);
    wait_status(SAMPLE_RESET, 1'b0);

    // Configuration write, enable, configuration write, back to back
    queue_transfer(1'b1, SPACING, spacing);
    queue_transfer(1'b1, CTRL, 32'd1);
    queue_transfer(1'b1, SPACING, 32'hAA);
    queue_transfer(1'b1, CODE, 32'h0);
    queue_transfer(1'b0, SPACING, 'x);
    bus_run();
    if (bus_responses[0].error || bus_responses[1].error) fail("configuration write before the enable got ERROR");
    if (!bus_responses[2].error || !bus_responses[3].error) fail("configuration write after the enable was taken");
    if (bus_responses[4].data !== spacing) fail($sformatf("SPACING reads %h after the refused write", bus_responses[4].data));
    wait_status(RUNNING, 1'b1);
    for (int i = 0; i < CONFIG_COUNT; i++)
      expect_refused(1'b1, CONFIG_ADDRESS[i], CONFIG_RESET[i], 3'd2, "configuration write while enabled");
  endtask

  // Window read that times out while clk_sample stands still
  task automatic check_window_timeout();
    bus_response_t response;
    logic [31:0]   old_place = case_line[LINE_WINDOW];
    logic [31:0]   old_word  = case_line[LINE_WINDOW + 1];
    logic [31:0]   new_place = case_line[LINE_WINDOW + 2];
    logic [31:0]   new_word  = case_line[LINE_WINDOW + 3];
    logic [15:0]   old_address = window_address(int'(old_place[31:16]), int'(old_place[15:0]));
    logic [15:0]   new_address = window_address(int'(new_place[31:16]), int'(new_place[15:0]));
    bit            answered = 1'b0;

    for (int i = 2; i < int'(case_line[LINE_WINDOWS]) && new_word == old_word; i++) begin
      new_place = case_line[LINE_WINDOW + 2 * i];
      new_word  = case_line[LINE_WINDOW + 2 * i + 1];
      new_address = window_address(int'(new_place[31:16]), int'(new_place[15:0]));
    end
    if (new_word == old_word) fail($sformatf("case %s has no two different window words", case_name));

    // Stop the sample clock three fabric cycles into the data phase
    queue_transfer(1'b0, old_address, 'x);
    fork
      bus_run();
      begin
        do @(negedge clk_fabric); while (!(hsel && htrans[1] && hreadyout));
        repeat (3) @(posedge clk_fabric);
        sample_clock_on = 1'b0;
      end
    join
    response = bus_responses[0];
    if (!response.error) fail("window read with clk_sample stopped did not time out");
    if (response.waits < 62 || response.waits > 72)
      fail($sformatf("window read timed out after %0d wait states", response.waits));
    $display("window read timed out after %0d wait states", response.waits);

    // The old acknowledge is outstanding: ERROR at once, registers still work
    repeat (2) begin
      bus_access(1'b0, new_address, 'x, 3'd2, response);
      if (!response.error || response.waits > 3) fail("window read behind a timed-out one not refused at once");
    end
    check_register(INFO, 32'(lanes));
    sample_clock_on = 1'b1;

    // Read until the handshake has settled; the old word must never come back
    for (int tries = 0; tries < 50 && !answered; tries++) begin
      bus_access(1'b0, new_address, 'x, 3'd2, response);
      if (!response.error) begin
        answered = 1'b1;
        if (response.data === old_word) fail("a window read returned the word of the timed-out read");
        else if (response.data !== new_word)
          fail($sformatf("window read after the timeout gave %h, expected %h", response.data, new_word));
      end
    end
    if (!answered) fail("window reads still refused long after the timeout");
    check_register(old_address, old_word);
    check_register(new_address, new_word);
  endtask

  task automatic run_bus();
    bus_response_t response;
    logic [31:0]   data;

    extend_watchdog(2_000_000.0);
    check_refusals();
    check_field_masks();
    check_idle_transfers();
    if (!load_case("short16")) return;
    configure_case();

    // Strobe while disabled
    strobe_pulse();
    wait_sample_cycles(10);
    check_register(STATUS, 32'd0);

    check_bus_order();

    // Strobes and a window read while busy
    start_acquisition(1'b1);
    wait_sample_cycles(300);
    strobe_pulse();
    bus_access(1'b0, window_address(0, 0), 'x, 3'd2, response);
    if (!response.error) fail("window read during an acquisition was not refused");
    read_register(STATUS, data);
    if (data[1:0] !== 2'b11) fail($sformatf("STATUS %h during an acquisition", data));
    wait (sample_cycle > last_word_cycle + 5);
    strobe_pulse();
    wait_for_loads(loads + 1, result_limit());
    check_result_registers(1'b1);
    check_windows();

    // Configuration write right behind ENABLE cleared: RUNNING may still be 1
    queue_transfer(1'b1, CTRL, 32'd0);
    queue_transfer(1'b1, SYMBOLS, 32'd17);
    bus_run();
    response = bus_responses[1];
    read_register(SYMBOLS, data);
    if (response.error ? data !== case_line[LINE_SYMBOLS] : data !== 32'd17)
      fail($sformatf("SYMBOLS %h after a write that got %s", data, response.error ? "ERROR" : "OKAY"));
    wait_status(RUNNING, 1'b0);
    write_register(SYMBOLS, case_line[LINE_SYMBOLS]);

    check_window_timeout();
  endtask

  task automatic run_backpressure();
    bus_response_t response;
    logic [31:0]   data;
    int            first_loads;
    int            taken;
    bit            loaded;

    set_up_case("short16", loaded);
    if (!loaded) return;
    extend_watchdog(3_000_000.0);

    // First result stays in the slot
    ready_mode = READY_LOW;
    acquire();
    check_result_registers(1'b1);
    first_loads = loads;
    taken = transfers;

    // Second result must wait in the engine
    set_up_case("nodetect", loaded);
    if (!loaded) return;
    start_acquisition(1'b1);
    wait_sample_cycles(result_limit());
    if (loads != first_loads) fail("second result loaded into a full slot");
    read_register(STATUS, data);
    if (data[1:0] !== 2'b11) fail($sformatf("STATUS %h while a result waits for the slot", data));
    if (data[15:8] !== 8'd1) fail($sformatf("STATUS.SEQUENCE %0d before the held result is loaded", data[15:8]));
    strobe_pulse();
    bus_access(1'b0, window_address(0, 0), 'x, 3'd2, response);
    if (!response.error) fail("window read while a result is held was not refused");
    wait_sample_cycles(50);

    // Release the slot: both words in order, the second right after the first
    ready_mode = READY_HIGH;
    wait_for_transfers(taken + 2, 20);
    if (transfers == taken + 2) begin
      if (last_load_cycle > transfer_cycles[taken] + 2)
        fail($sformatf("held result loaded %0d cycles after the slot was freed",
                       last_load_cycle - transfer_cycles[taken]));
      if (transferred_words[taken][31:24] != 8'd1 || transferred_words[taken + 1][31:24] != 8'd2)
        fail("result words out of order");
    end
    check_result_registers(1'b1);
    check_windows();

    // Random res_ready
    taken = transfers;
    ready_mode = READY_RANDOM;
    acquire();
    wait_for_transfers(taken + 1, 200);
    check_result_registers(1'b1);
    ready_mode = READY_HIGH;
  endtask

  // Reset, then one run per +test
  initial begin
    string       test;
    string       names [$];
    logic [31:0] info;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("period_ns=%f", sample_period_ns));

    // Both resets fall after time 0, so that reset flops see an edge
    #2.0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #(DRIVE_DELAY_NS) rst_fabric_n = 1'b1;
    @(posedge clk_sample);
    #(DRIVE_DELAY_NS) rst_sample_n = 1'b1;
    wait_status(SAMPLE_RESET, 1'b0);
    read_register(INFO, info);
    lanes = int'(info[3:0]);
    if (info !== 32'(lanes) || lanes < 1 || lanes > MAX_LANES) fail($sformatf("INFO %h", info));

    case (test)
      "workload":     run_workload();
      "long":         run_timed("long");
      "latency":      run_latency();
      "resets":       run_resets();
      "aborts":       run_aborts();
      "bus":          run_bus();
      "backpressure": run_backpressure();
      default: begin
        if (test == "cases_a" && lanes == 12)
          names = '{"short16", "drift_up", "lane0", "lane10", "nodetect",
                    "fan2", "fan3", "fan4", "fan5"};
        else if (test == "cases_b" && lanes == 12)
          names = '{"multipath", "saturate", "clean127", "dc_offset", "lane7", "lane11",
                    "fan6", "fan8", "fan9"};
        else if (test == "cases_a") names = '{"short16", "drift_up", "drift_down", "lane2", "nodetect"};
        else if (test == "cases_b") names = '{"multipath", "saturate", "clean", "dc_offset", "lane3"};
        else names = '{test};
        run_cases(names);
      end
    endcase

    wait_sample_cycles(10);
    if (expectations.size() != 0) fail($sformatf("%0d expected results never came", expectations.size()));
    finish_run();
  end
