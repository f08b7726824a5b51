# Narrowband modem and result link, clk_sample

set outside [at_mean_arrival clk_sample]
set inputs [get_ports {nb_start nb_offset* res_ready}]
set outputs [get_ports {res_valid res_data*}]

set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
