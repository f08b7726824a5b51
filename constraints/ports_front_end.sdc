# Front end, clk_sample

set budget [expr {$sdc_mode eq "shift" ? 4.0 : 6.5}]
set outside [at_mean_arrival clk_sample]
set inputs [get_ports fe_sample*]
set outputs [get_ports {fe_agc_hold fe_acquired}]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
