# Placement

# A dense placement keeps each unit's logic inside its own channel. Spread
# evenly, logic of C1 crossed into C2 and back, through the few tracks that
# the gaps between SRAMs offer.
export PLACE_DENSITY = 0.85
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/place/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/place/tie_padding.tcl
