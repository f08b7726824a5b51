# SRAM clocks ahead of their lanes
#
# Each lane's SRAM gate clocks the macro and the 32 read latches. The tree
# builder balances it with the lane's registers, but the read word must be
# held in the latches through the lane's capturing edge, so the gate is moved
# up the trunk until its sinks lead the lane's registers by SRAM_CLOCK_LEAD.

proc mean_arrival { pins kind } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin $kind] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc lane_lead { lane kind } {
  set registers [get_pins -of_objects [get_cells "g_lane\\\[$lane\\\].u_lane.*"] \
    -filter "is_register_clock == 1"]
  set macro_clock [get_pins "g_lane\\\[$lane\\\].u_lane.u_bank.u_macro/clk1"]
  return [expr { [mean_arrival $registers $kind] - [get_property $macro_clock $kind] }]
}

# Nets from the gate's clock pin up to the port, with their arrivals
proc trunk_above { pin } {
  set trunk {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set arrival [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
    lappend trunk [list $net $arrival]
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $trunk
}

# The gate's clock pin onto another net of the trunk
proc move_gate { gate_clock net } {
  set iterm [sta::sta_to_db_pin $gate_clock]
  if { $net != [$iterm getNet] } {
    $iterm disconnect
    $iterm connect $net
    return 1
  }
  return 0
}

set lanes {}
foreach macro [get_cells {g_lane\[*\].u_lane.u_bank.u_macro}] {
  regexp {^g_lane\[(\d+)\]} [get_full_name $macro] -> lane
  lappend lanes $lane
}

set lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement
foreach lane [lsort -integer $lanes] {
  set gate_clock [get_pins "g_lane\\\[$lane\\\].u_lane.u_sram_gate.u_cell/CLK"]
  set before [lane_lead $lane arrival_max_rise]
  set trunk [trunk_above $gate_clock]
  set here [lindex $trunk 0 1]
  set wanted [expr { $here - ($lead - $before) }]
  set best [lindex $trunk 0]
  foreach candidate $trunk {
    if { abs([lindex $candidate 1] - $wanted) < abs([lindex $best 1] - $wanted) } {
      set best $candidate
    }
  }
  move_gate $gate_clock [lindex $best 0]
  estimate_parasitics -placement
  puts [format "SRAM clock lane %2d: lead %.3f ns before, %.3f (slow) and %.3f (fast) after" \
    $lane $before [lane_lead $lane arrival_max_rise] [lane_lead $lane arrival_min_rise]]
}
