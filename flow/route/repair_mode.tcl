# Ports held at 0 while the flow repairs timing (REPAIR_CASE_ZERO)
#
# The layout constraints leave scan free, so that shift paths get their
# hold repair. With scan_mode free as well, the derivative's test-mode reset
# bypass from rst_fabric_n to u_cdc's resets (-2.7 ns against the crossing
# budget) stayed the worst setup end through every repair, which then gave
# up, while the code tree's quads and the lanes' squaring missed sign-off's
# functional mode. No sign-off mode times that bypass at this budget: the
# functional mode holds scan_mode at 0, and shift mode times it on the
# shift clock. scan_en stays free.
if { [info exists ::env(REPAIR_CASE_ZERO)] && $::env(REPAIR_CASE_ZERO) != "" } {
  set_case_analysis 0 [get_ports $::env(REPAIR_CASE_ZERO)]
  puts "Repairs hold $::env(REPAIR_CASE_ZERO) at 0"
}
