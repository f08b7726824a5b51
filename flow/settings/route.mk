# Routing

# Signals stay on met1 to met4, so the grid alone uses met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/pre_global_route.tcl
