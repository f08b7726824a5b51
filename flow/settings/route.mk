# Routing

# Signals stay on met1 to met4, so the grid alone uses met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/pre_global_route.tcl

# The repair after global route added 3,808 buffers, and their wires overflowed
# the passages through row M between C1 and C2. It is left out until that
# cut is widened; timing is repaired after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1
