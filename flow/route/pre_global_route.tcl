# Layer adjustments for the router alone. Set at the floorplan, they would
# be read by the placer too, which then inflates the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

source $::env(FLOW_SOURCE)/place/tie_padding.tcl
source $::env(FLOW_SOURCE)/route/repair_mode.tcl
