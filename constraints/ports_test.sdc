# Scan ports, 4 ns in every mode

set sample_edge [at_mean_arrival clk_sample]
set fabric_edge [at_mean_arrival clk_fabric]

# chains 0 to 14 on clk_sample, chain 15 on clk_fabric
set sample_inputs {}
set sample_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend sample_inputs [get_ports "scan_in\[$chain\]"]
  lappend sample_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$sample_edge -max 4.0 $sample_inputs
set_input_delay {*}$sample_edge -min 0.1 $sample_inputs
set_output_delay {*}$sample_edge -max 4.0 $sample_outputs
set_output_delay {*}$sample_edge -min 0.0 $sample_outputs

set_input_delay {*}$fabric_edge -max 4.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0.1 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 4.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[15]}]

# Enables, on the clock of chains 0 to 14
set enables [get_ports {scan_en scan_mode}]
set_input_delay {*}$sample_edge -max 4.0 $enables
set_input_delay {*}$sample_edge -min 0.1 $enables
