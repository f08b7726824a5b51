// Result slot at the east pins, with the result sequence number
module acq_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [31:0] in_noise,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        loaded,
  output logic [31:0] res_noise
);

  logic       load;
  logic [7:0] sequence_number;
  logic [7:0] sequence_next;
  logic       slot_clk;

  // the detector leaves the sequence field 0
  logic unused_sequence_field;
  assign unused_sequence_field = ^in_data[31:24];

  assign in_ready      = ~res_valid;
  assign load          = in_valid & in_ready;
  assign sequence_next = sequence_number + 8'd1;

  // Only the sample reset empties the slot without a transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid       <= 1'b0;
      loaded          <= 1'b0;
      sequence_number <= '0;
    end else begin
      loaded <= load;

      if (load) begin
        res_valid       <= 1'b1;
        sequence_number <= sequence_next;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  acq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // The noise floor is kept with the word, so the status copy taken on
  // loaded does not depend on the detector holding it after the transfer.
  always_ff @(posedge slot_clk) begin
    res_data  <= {in_data[63:32], sequence_next, in_data[23:0]};
    res_noise <= in_noise;
  end

endmodule
