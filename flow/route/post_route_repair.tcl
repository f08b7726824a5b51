# Repair on the routed block with extracted wires
#
# The repairs before routing see estimated wires, and the hold buffers that
# the last of them adds get no slew repair of their own. Here the routed
# wires are extracted with the rules that sign-off uses, the misses are
# repaired with every other cell locked, and only the touched nets are
# routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SOURCE)/route/incremental.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set work $::env(REPAIR_WORK)
set rules [dict create slow $::env(REPAIR_RULES_SLOW) fast $::env(REPAIR_RULES_FAST)]
source $::env(FLOW_SOURCE)/route/pre_global_route.tcl

proc misses { } {
  return [expr { [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
                 + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                 + [sta::max_fanout_violation_count] }]
}

# Rounds of repair and rerouting until the extracted wires show no miss
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
for { set round 1 } { 1 } { incr round } {
  eco_extract $rules $work/round$round
  eco_report_timing "round $round, routed and extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/round${round}_limits.rpt
  if { [misses] == 0 } {
    break
  }
  if { $round > 3 } {
    puts "repair: misses left after 3 rounds"
    break
  }

  # Repairs may resize any cell in place. Legalisation then moves only the
  # new and resized cells, because every cell that kept its master is locked.
  set snapshot [eco_snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$::env(ROUTED_REPAIR_ARGS)
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ROUTED_REPAIR_ARGS)
  eco_report_timing "round $round, repaired, wires estimated where changed"
  set locked [eco_lock $snapshot]
  detailed_placement
  set changed [eco_changed_cells $snapshot]
  set kinds [dict create]
  dict for {name kind} $changed {
    dict incr kinds $kind
  }
  puts "repair: round $round changed [dict size $changed] cells ($kinds)"

  eco_destroy_touched_wires $snapshot
  global_route -end_incremental
  eco_route $work/route_drc.rpt free_cell
  eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt free_cell
  eco_release $locked
}

# An input port that an earlier repair left with no buffer gets one again,
# routed like a round's changes (flow/place/port_buffers.tcl)
# A net that the derivative kept at placement is left out: its buffer may
# since have been sized into a delay buffer by hold repair, which no longer
# matches the placement's test.
source $::env(FLOW_SOURCE)/place/port_buffers.tcl
rename port_buffers_missing port_buffers_missing_any
proc port_buffers_missing {} {
  set missing {}
  foreach net [port_buffers_missing_any] {
    if { ![$net isDoNotTouch] } {
      lappend missing $net
    }
  }
  return $missing
}
if { [llength [port_buffers_missing]] > 0 } {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  port_buffers_mend
  set locked [eco_lock $snapshot]
  detailed_placement
  eco_destroy_touched_wires $snapshot
  global_route -end_incremental
  eco_route $work/route_drc.rpt free_cell
  eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt free_cell
  eco_release $locked
  eco_extract $rules $work/port_buffers
  eco_report_timing "port buffers put back, routed and extracted"
} else {
  port_buffers_mend
}

# The antenna cure leaves diodes against a conb_1, inside the padding that
# legalisation keeps round it, which sign-off's DRC passes. The last check
# goes without the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_2_route.odb
