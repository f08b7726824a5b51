# Layout, on the functional clocks with scan_en left free so that shift paths get hold repair
set constraints [file dirname [info script]]
set sdc_mode flow

source $constraints/clocks.sdc

# scan_mode is set before a test starts and stays, so its reset bypass and
# deselect paths never switch at speed. Holding it keeps them out of repair.
set_case_analysis 0 [get_ports scan_mode]

source $constraints/block.sdc

# The chain on clk_fabric shifts at 25 MHz in step with scan_en, so the path
# from a clk_sample delay into that domain is not a real one.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_fabric]
