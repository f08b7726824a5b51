// AHB-Lite slave of the register map, with hreadyout, hresp and hrdata from flops.
// Every accepted transfer waits at least one cycle. In that first data-phase
// cycle we hand the access and hwdata to acq_regs, then answer OKAY or the
// two-cycle ERROR, or wait for acq_cdc to finish a window read.
module acq_ahb (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        access,
  output logic [15:0] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic        size_ok,
  input  logic        error,
  input  logic [31:0] read_data,
  input  logic        window,

  output logic        win_start,
  output logic [3:0]  win_lane,
  output logic [8:0]  win_lag,
  input  logic        win_done,
  input  logic        win_error,
  input  logic [31:0] win_data
);

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_FIRST,
    PHASE_WINDOW,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  phase_t phase;
  logic   take;

  assign take = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);

  // Access to the registers
  assign access     = phase == PHASE_FIRST;
  assign write_data = hwdata;
  assign win_start  = access && window;
  assign win_lane   = address[14:11];
  assign win_lag    = address[10:2];

  // Bus phases
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      phase     <= PHASE_READY;
      address   <= '0;
      write     <= 1'b0;
      size_ok   <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          if (error) begin
            phase     <= PHASE_ERROR_FIRST;
            hresp     <= 1'b1;
            hrdata    <= '0;
          end else if (window) begin
            phase     <= PHASE_WINDOW;
          end else begin
            phase     <= PHASE_READY;
            hreadyout <= 1'b1;
            hrdata    <= write ? 32'd0 : read_data;
          end
        end

        PHASE_WINDOW: begin
          if (win_done && win_error) begin
            phase     <= PHASE_ERROR_FIRST;
            hresp     <= 1'b1;
            hrdata    <= '0;
          end else if (win_done) begin
            phase     <= PHASE_READY;
            hreadyout <= 1'b1;
            hrdata    <= win_data;
          end
        end

        PHASE_ERROR_FIRST: begin
          phase     <= PHASE_ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          if (take) begin
            phase     <= PHASE_FIRST;
            address   <= haddr;
            write     <= hwrite;
            size_ok   <= hsize == 3'd2;
            hreadyout <= 1'b0;
          end else begin
            phase     <= PHASE_READY;
            hreadyout <= 1'b1;
          end
          hresp <= 1'b0;
        end
      endcase
    end
  end

endmodule
