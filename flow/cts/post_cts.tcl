# After the tree: SRAM clocks, then timing repair on propagated clocks
source $::env(FLOW_SOURCE)/cts/sram_clocks.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
