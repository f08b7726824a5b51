# Layout, on the functional clocks with scan_en left free so that shift paths get hold repair
set constraints [file dirname [info script]]
set sdc_mode flow

source $constraints/clocks.sdc

# scan_mode is set before a test starts and stays, so its reset bypass and
# deselect paths never switch at speed and are not timed. It is not held by
# case analysis here, because a held net has no slew for the repair to see,
# and sign-off judges the slew of its long nets in both modes.
set_false_path -from [get_ports scan_mode]

source $constraints/block.sdc

# The chain on clk_fabric shifts at 25 MHz in step with scan_en, so the path
# from a clk_sample delay into that domain is not a real one.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]

# SRAM clock lead. The read word leaves each SRAM after the falling edge and
# is taken by the lane's registers at the next rising edge, a half-cycle
# path. The clock tree step makes the SRAM's clocks (clk0, clk1 and its read
# latches) lead the lane's registers by about 1 ns, so with ideal clocks we
# give those pins that lead here. Once the tree is built the propagated
# latency holds the real lead, and the ideal one is taken off again.
set sram_clock_pins [get_pins {
  g_lane\[*\].u_lane.u_bank.u_macro/clk0
  g_lane\[*\].u_lane.u_bank.u_macro/clk1
  g_lane\[*\].u_lane.u_bank.g_hold\[*\].u_latch/GATE_N
}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency $sram_clock_pins
} else {
  set_clock_latency -1.0 $sram_clock_pins
}
