module acq_sync #(
  parameter int WIDTH   = 1,
  parameter bit CLEARED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  if (CLEARED) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        q      <= '0;
      end else begin
        stage1 <= d;
        q      <= stage1;
      end
    end
  end else begin : g_free
    // rst_n is left unused here
    always_ff @(posedge clk) begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
