# Routing

# Signals stay on met1 to met4, so the grid alone uses met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/post_global_route.tcl

# Timing is repaired after the clock tree, and global route keeps setup within
# 0.1 ns of it, so the repair after global route stays off. At twelve lanes
# its 3,808 buffers overflowed the passages between channels.
export SKIP_INCREMENTAL_REPAIR = 1
