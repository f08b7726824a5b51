# Scan shift mode
set constraints [file dirname [info script]]
set sdc_mode shift

source $constraints/clocks.sdc

# Shift holds the chains and the test mode on, so only shift paths are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source $constraints/block.sdc
