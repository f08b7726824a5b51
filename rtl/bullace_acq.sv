// Bullace-ACQ long-preamble acquisition engine
module bullace_acq #(
  parameter int LANES = 5,
  parameter int LANES_PER_ROW = 3,
  parameter int GROUP_LANES = 0,
  parameter bit REGISTERED_READ = 1'b0
) (
`include "acq_top_ports.svh"
);

`include "acq_top_body.svh"

endmodule
