# Clock tree

# Timing is repaired in POST_CTS_TCL, once the SRAM clocks lead their lanes
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SOURCE)/place/tie_padding.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/cts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# The lead gives the read through the latches what it takes from the read
# address. Measured after routing, the two balanced at 1.0 to 1.4 ns per lane.
export SRAM_CLOCK_LEAD = 1.2
