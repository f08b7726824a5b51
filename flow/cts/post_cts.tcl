# After the tree: SRAM clocks, then timing repair on propagated clocks

# The SDC takes the ideal SRAM clock lead off once the tree is built, so it
# is read before the lead is measured
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SOURCE)/route/repair_mode.tcl
source $::env(FLOW_SOURCE)/cts/sram_clocks.tcl

estimate_parasitics -placement
repair_timing_helper

# The derivative trims each lane's lead once the paths are repaired, and
# repairs again for the clocks that moved
if { [env_var_exists_and_non_empty SRAM_CLOCK_TRIM_CELLS] } {
  source $::env(FLOW_SOURCE)/cts/sram_trim.tcl
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
check_placement -verbose
