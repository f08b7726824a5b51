// One drift-lane bank: the 512x32 macro with its read word held in latches.
// The macro drops its read data shortly after the next rising edge of clk1,
// and port 1's clock is built to lead the lane registers by about 1 ns, so
// a latch that is transparent while the read clock is low holds each word
// through the lane's capturing edge.
module acq_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_port0_data;

  // scan holds the macro deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable | test_mode),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_enable | test_mode),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_hold
    sky130_fd_sc_hd__dlxtn_1 u_latch (
      .D      (macro_read_data[bit_index]),
      .GATE_N (clk),
      .Q      (read_data[bit_index])
    );
  end

endmodule
