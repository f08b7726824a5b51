# Placement

# With both SRAM rows reading into C1 there is no second channel to leak
# into, and packing at 0.85 left the tiles and the register block so dense
# that the wires crossing C1 between them overflowed. 0.67 is the least
# density the placer takes for this free area, so the cells spread evenly
# over C1. Global route overflow fell from 101 tracks at 0.70 to 40.
export PLACE_DENSITY = 0.67
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/place/scan_stitch.tcl
# A clock gate with more flops than this gets scan runs of its own
export SCAN_RUN_FANOUT = 1000
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/place/tie_padding.tcl
