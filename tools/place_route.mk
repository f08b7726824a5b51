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
