# Placement

export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/place/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/place/tie_padding.tcl
