// Front-end sample registers and the front-end status outputs
module acq_input #(
  parameter int COPIES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [29:0]             fe_sample,
  output logic [COPIES-1:0][29:0] sample_word,
  input  logic                    agc_hold,
  input  logic                    acquired,
  output logic                    fe_agc_hold,
  output logic                    fe_acquired
);

  // The sample registers load every cycle and have no clock gate, which
  // leaves test_enable unused.
  logic unused_test_enable;
  assign unused_test_enable = test_enable;

  // pin register
  logic [29:0] pin_word;

  always_ff @(posedge clk) begin
    pin_word <= fe_sample;
  end

  // Copy c drives array entries 127c to 127c + 126. Synthesis must be told
  // to keep these equal registers, because it joins them otherwise.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [29:0] word;

    always_ff @(posedge clk) begin
      word <= pin_word;
    end

    assign sample_word[copy] = word;
  end

  // status pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_agc_hold <= 1'b0;
      fe_acquired <= 1'b0;
    end else begin
      fe_agc_hold <= agc_hold;
      fe_acquired <= acquired;
    end
  end

endmodule
