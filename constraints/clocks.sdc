# Clocks, both at 25 MHz in scan shift

set period [expr {$sdc_mode eq "shift" ? 40.0 : 10.016}]
create_clock -name clk_sample -period $period [get_ports clk_sample]
set_clock_uncertainty -setup 0.3 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

set period [expr {$sdc_mode eq "shift" ? 40.0 : 20.0}]
create_clock -name clk_fabric -period $period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
