# Place and route tool for the layout flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Options of the place and route tool's repair_timing for a routed block:
# unchanged cells stay where they stand and the block is not placed again.
# The routed repair (flow/route/post_route_repair.tcl), the derivative's
# routed ECO (flow/route/route_eco.tcl) and the kit-update ECO (eco/eco.tcl)
# pass them on.
export ROUTED_REPAIR_ARGS = -skip_cell_moves -skip_placing_again

# The derivative's routed ECO ends with the tool's own routed repair
export ROUTE_ECO_ROUTED_REPAIR = $(CURDIR)/tools/routed_repair.tcl

# The derivative's tree builder works to a bound on skew. Unbounded, it
# balanced the tree to 0.20 ns by its own figures, and the SRAM gates moved
# up the trunk after it left 1.31 ns between the registers at ss (make
# l12-skew on the derivative's eighth and ninth layouts); with the bound the
# same steps left 0.57 ns. The options are the flow's defaults plus the bound.
ifeq ($(DESIGN),bullace_acq_l12)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.4
endif
