// Ring that holds one folded symbol and rotates it past the code taps
module acq_ring (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [507:0][5:0]    entry_i,
  input  logic [507:0][5:0]    entry_q,
  input  logic                 ring_load,
  input  logic                 ring_shift,
  output logic [126:0][5:0]    tap_i,
  output logic [126:0][5:0]    tap_q
);

  localparam int POSITIONS = 508;
  localparam int TAPS = 127;

  // The ring holds only data, so rst_n goes unused.
  logic unused_rst_n;
  assign unused_rst_n = rst_n;

  logic ring_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (ring_load | ring_shift),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  // positions
  logic [POSITIONS-1:0][5:0] position_i;
  logic [POSITIONS-1:0][5:0] position_q;

  for (genvar j = 0; j < POSITIONS; j++) begin : g_position
    localparam int NEXT = (j + 1) % POSITIONS;

    logic [5:0] value_i;
    logic [5:0] value_q;

    always_ff @(posedge ring_clk) begin
      if (ring_load) begin
        value_i <= entry_i[j];
        value_q <= entry_q[j];
      end else begin
        value_i <= position_i[NEXT];
        value_q <= position_q[NEXT];
      end
    end

    assign position_i[j] = value_i;
    assign position_q[j] = value_q;
  end

  // taps every fourth position
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    assign tap_i[i] = position_i[4*i];
    assign tap_q[i] = position_q[4*i];
  end

endmodule
