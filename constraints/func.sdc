# Functional mode
set constraints [file dirname [info script]]
set sdc_mode func

source $constraints/clocks.sdc

# Scan is idle in functional mode, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $constraints/block.sdc
