# AHB-Lite slave and its reset, clk_fabric

set budget [expr {$sdc_mode eq "shift" ? 4.0 : 9.0}]
set outside [at_mean_arrival clk_fabric]
set inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set outputs [get_ports {hreadyout hrdata* hresp}]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rst_fabric_n is released in step with clk_fabric, so it is timed for recovery
# and removal like any other input.
set_input_delay {*}$outside -max 4.0 [get_ports rst_fabric_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_fabric_n]
