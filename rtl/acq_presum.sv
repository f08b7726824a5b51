// The pre-summer folds the preamble into 508 chip-phase entries for I and Q.
// A one-hot pointer marks the phase of sample 0 of the word at the input and
// steps by five on every ps_valid cycle. Each entry takes the sample aimed at
// it and either loads it (its first write in the fold) or adds it to its sum.
module acq_presum (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [3:0][29:0]     sample_word,
  input  logic                 ps_valid,
  input  logic [4:0]           ps_mask,
  input  logic [4:0]           ps_load,
  output logic [507:0][5:0]    entry_i,
  output logic [507:0][5:0]    entry_q
);

  localparam int PHASES = 508;
  localparam int SAMPLES = 5;
  localparam int ENTRIES_PER_COPY = 127;
  localparam int GROUPS = PHASES / 4;

  // sample strobes, preamble words only
  logic [SAMPLES-1:0] sample_write;
  logic [SAMPLES-1:0] sample_load;

  assign sample_write = ps_mask & {SAMPLES{ps_valid}};
  assign sample_load = sample_write & ps_load;

  // chip-phase pointer
  logic              pointer_clk;
  logic [PHASES-1:0] pointer;

  acq_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (ps_valid | ~pointer[0]),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= PHASES'(1);
    end else if (ps_valid) begin
      pointer <= {pointer[PHASES-SAMPLES-1:0], pointer[PHASES-1:PHASES-SAMPLES]};
    end else begin
      pointer <= PHASES'(1);
    end
  end

  // entries
  logic [GROUPS-1:0] group_clk;
  logic [PHASES-1:0] entry_written;

  for (genvar j = 0; j < PHASES; j++) begin : g_entry
    localparam int COPY = j / ENTRIES_PER_COPY;

    logic [SAMPLES-1:0] hit;
    logic [SAMPLES-1:0] select;
    logic               load;
    logic [2:0]         chip_i;
    logic [2:0]         chip_q;
    logic [5:0]         kept_i;
    logic [5:0]         kept_q;
    logic [5:0]         value_i;
    logic [5:0]         value_q;

    for (genvar k = 0; k < SAMPLES; k++) begin : g_sample
      assign hit[k] = pointer[(j - k + PHASES) % PHASES];
    end

    assign select = hit & sample_write;
    assign load = |(hit & sample_load);
    assign entry_written[j] = |select;

    // pick the sample aimed at this phase
    always_comb begin
      chip_i = 3'b000;
      chip_q = 3'b000;
      for (int k = 0; k < SAMPLES; k++) begin
        chip_i = chip_i | (sample_word[COPY][6*k+3 +: 3] & {3{select[k]}});
        chip_q = chip_q | (sample_word[COPY][6*k +: 3] & {3{select[k]}});
      end
    end

    // An entry that is not written adds zero, which lets the group clock
    // open all four entries without a hold multiplexer.
    assign kept_i = load ? 6'd0 : value_i;
    assign kept_q = load ? 6'd0 : value_q;

    always_ff @(posedge group_clk[j/4]) begin
      value_i <= kept_i + {{3{chip_i[2]}}, chip_i};
      value_q <= kept_q + {{3{chip_q[2]}}, chip_q};
    end

    assign entry_i[j] = value_i;
    assign entry_q[j] = value_q;
  end

  // group clock gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (|entry_written[4*g +: 4]),
      .test_enable (test_enable),
      .gated_clk   (group_clk[g])
    );
  end

endmodule
