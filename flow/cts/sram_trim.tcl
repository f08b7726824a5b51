# Each lane's SRAM clock lead trimmed to the middle of its own window
#
# The lead must cover the read through the latches and must not exceed
# what the read address, csb1 and the write port can pay for, and the two
# bounds differ from lane to lane. At the slow corner each lane's window is measured
# after repair: its read slack grows with the lead and its address slack
# shrinks with it. The SRAM gate is moved up the trunk until the lead
# reaches the window's middle, and a delay cell from SRAM_CLOCK_TRIM_CELLS
# in front of the gate takes off the excess.

proc trim_worst_slack { args } {
  set ends [find_timing_paths -path_delay max {*}$args]
  if { $ends == {} } {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc trim_window { lane } {
  set bank "g_lane\\\[$lane\\\].u_lane.u_bank"
  set read [trim_worst_slack -through [get_pins "$bank.g_hold*.u_latch/Q"]]
  # Every input of the macro pays for the lead: with its read command from
  # registers beside it, the write port can bind first
  set address [trim_worst_slack -to [get_pins "$bank.u_macro/addr1* $bank.u_macro/csb1 \
    $bank.u_macro/addr0* $bank.u_macro/din0* $bank.u_macro/csb0"]]
  if { $read == "" || $address == "" } {
    utl::error FLW 710 "No read or address path for the SRAM of lane $lane."
  }
  return [list $read $address]
}

proc trim_gate_clock { lane } {
  return [get_pins "g_lane\\\[$lane\\\].u_lane.u_sram_gate.u_cell/CLK"]
}

# Delay cell in front of a lane's SRAM gate, and its removal
proc trim_insert { lane cell } {
  set pin [trim_gate_clock $lane]
  set iterm [sta::sta_to_db_pin $pin]
  set gate [$iterm getInst]
  insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
    -location [lmap coordinate [$gate getLocation] {ord::dbu_to_microns $coordinate}] \
    -buffer_name sram_trim_$lane -net_name sram_trim_clock_$lane
  estimate_parasitics -placement
}

proc trim_remove { lane } {
  set iterm [sta::sta_to_db_pin [trim_gate_clock $lane]]
  set output [$iterm getNet]
  set buffer NULL
  foreach driver [$output getITerms] {
    if { [$driver isOutputSignal] } {
      set buffer [$driver getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  $iterm connect $input
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# A gate moved up the trunk hangs a long wire on a trunk net whose driver
# was sized for its own branch, which slows every register below that net.
# A clock buffer at the trunk driver takes the gate's wire instead, and the
# gate's moves then move that buffer's input.
proc trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc trim_head { lane } {
  set iterm [sta::sta_to_db_pin [trim_gate_clock $lane]]
  set driver [trim_driver [$iterm getNet]]
  if { $driver != "NULL" && [string match sram_isolate_* [$driver getName]] } {
    return [sta::db_to_sta_pin [$driver findITerm A]]
  }
  return [trim_gate_clock $lane]
}

proc trim_isolate { lane } {
  set pin [trim_gate_clock $lane]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [trim_driver $net]
  if { $driver == "NULL" || [string match sram_isolate_* [$driver getName]]
       || [llength [$net getITerms]] <= 2 } {
    return
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_TRIM_ISOLATION) -net [get_nets [$net getName]] \
    -load_pins $pin -location [lmap coordinate [$driver getLocation] {ord::dbu_to_microns $coordinate}] \
    -buffer_name sram_isolate_$lane -net_name sram_isolate_clock_$lane
  estimate_parasitics -placement
}

set trim_cells $::env(SRAM_CLOCK_TRIM_CELLS)
estimate_parasitics -placement
foreach lane [lsort -integer $lanes] {
  trim_isolate $lane
}
foreach lane [lsort -integer $lanes] {
  lassign [trim_window $lane] read address
  set lead [lane_lead $lane arrival_max_rise]
  set wanted [expr { $lead + ($address - $read) / 2 }]
  # With the read command from registers beside the macro the address side
  # has several ns, and the middle of the window lay above the trunk's top:
  # every moved gate then hung on the top net, whose slew reached 1 ns at
  # ss. SRAM_CLOCK_TRIM_READ_SLACK, where set, is the read slack aimed at
  # when the middle of the window lies beyond it.
  if { [env_var_exists_and_non_empty SRAM_CLOCK_TRIM_READ_SLACK] } {
    set wanted [expr { min($wanted, $lead + $::env(SRAM_CLOCK_TRIM_READ_SLACK) - $read) }]
  }

  # Coarse: the latest trunk level that gives at least the wanted lead
  set gate_clock [trim_head $lane]
  set trunk [trunk_above $gate_clock]
  set here [lindex $trunk 0 1]
  set best [lindex $trunk 0]
  foreach candidate $trunk {
    set candidate_lead [expr { $lead + $here - [lindex $candidate 1] }]
    set best_lead [expr { $lead + $here - [lindex $best 1] }]
    if { ($best_lead < $wanted && $candidate_lead > $best_lead)
         || ($candidate_lead >= $wanted && $candidate_lead < $best_lead) } {
      set best $candidate
    }
  }
  if { [move_gate $gate_clock [lindex $best 0]] } {
    estimate_parasitics -placement
  }

  # Fine: the delay cell that brings the lead nearest the wanted one
  set chosen none
  set error [expr { abs([lane_lead $lane arrival_max_rise] - $wanted) }]
  foreach cell $trim_cells {
    trim_insert $lane $cell
    set trial [expr { abs([lane_lead $lane arrival_max_rise] - $wanted) }]
    trim_remove $lane
    if { $trial < $error } {
      set chosen $cell
      set error $trial
    }
  }
  if { $chosen != "none" } {
    trim_insert $lane $chosen
  }
  lassign [trim_window $lane] read_after address_after
  puts [format "SRAM clock trim lane %2d: read %.3f address %.3f at lead %.3f ns, wanted %.3f, now %.3f with %s (read %.3f address %.3f)" \
    $lane $read $address $lead $wanted [lane_lead $lane arrival_max_rise] $chosen $read_after $address_after]
}
