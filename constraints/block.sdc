# Everything after the clocks and case analysis, shared by all modes

source $constraints/ports_drive.sdc
source $constraints/derates.sdc
source $constraints/macros.sdc

source /opt/signoff/sdc.tcl
source $constraints/ports_front_end.sdc
source $constraints/ports_modem_result.sdc
source $constraints/ports_ahb.sdc
source $constraints/ports_test.sdc

source $constraints/crossings.sdc
