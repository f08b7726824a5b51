# Slack and limits of a routed layout at one corner, on wires extracted with
# the given rules, in a session of its own

set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RULES)
write_spef $out.spef
read_spef $out.spef

set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set report [open $out w]
puts $report "corner $corner"
puts $report "rules $::env(REPORT_RULES)"
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "setup_failing $setup_count"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $report "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
puts $report "hold_failing $hold_count"
puts $report "slew_misses [sta::max_slew_violation_count]"
puts $report "capacitance_misses [sta::max_capacitance_violation_count]"
puts $report "fanout_misses [sta::max_fanout_violation_count]"
close $report

report_checks -path_delay max -group_path_count 5 -format end > $out.setup
report_checks -path_delay min -group_path_count 5 -format end > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits
file delete $out.spef
