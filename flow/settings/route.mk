# Routing

# Signals stay on met1 to met4, so the grid alone uses met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route/post_global_route.tcl

# The repair after global route buffers the long nets that placement left
# with slow edges: without it sign-off found 23 pins over the slew limit
# (worst 2.49 ns), with it 17 (worst 1.12 ns), and overflow fell from 69 to
# 49 tracks. At twelve lanes its buffers had overflowed the passages between
# channels, which five lanes no longer have.
export SKIP_INCREMENTAL_REPAIR = 0
