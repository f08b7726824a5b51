// Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8: same ports and
// edges as the kit's, without its access printing. Inputs are captured on the
// rising edge, writes and reads happen on the falling edge, and read data
// become unknown just after the next rising edge, as in the kit's model.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // port 0: capture on the rising edge, access on the falling edge
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
      dout0      <= 'x;
    end else begin
      if (!csb0_reg && !web0_reg) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (wmask0_reg[lane]) begin
            mem[addr0_reg][8*lane +: 8] <= din0_reg[8*lane +: 8];
          end
        end
      end
      if (!csb0_reg && web0_reg) begin
        dout0 <= mem[addr0_reg];
      end
    end
  end

  // port 1; a read of the address being written is undefined
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg  <= csb1;
      addr1_reg <= addr1;
      dout1     <= 'x;
    end else if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= 'x;
      end else begin
        dout1 <= mem[addr1_reg];
      end
    end
  end

endmodule
