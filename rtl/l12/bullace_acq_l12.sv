// Bullace-ACQ twelve-lane derivative, with the body of bullace_acq
module bullace_acq_l12 #(
  parameter int LANES = 12,
  parameter int LANES_PER_ROW = 4,
  parameter int GROUP_LANES = 4,
  parameter bit REGISTERED_READ = 1'b1
) (
`include "../acq_top_ports.svh"
);

`include "../acq_top_body.svh"

endmodule
