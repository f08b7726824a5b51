# Last misses of the routed block, after the routed ECO
#
# Sign-off's parasitics showed two kinds of miss that the routed ECO had
# left on the layout of the repaired reset crossings. Setup failed at ss by
# 0.160 ns where the code tree's free branch launches the group codes into
# the quads of its gated branch, whose clock arrives about 0.5 ns earlier.
# And 24 pins were over the slew limit, most of them on input ports whose
# only buffer the timing-driven placement had put up to 1.1 mm from the
# pin, since those nets are kept from placement on. The others were the far
# SRAM clock isolating buffers of one trunk net and two links of the sample
# reset's tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SOURCE)/route/incremental.tcl
source $::env(FLOW_SOURCE)/route/route_eco_procs.tcl
source $::env(PROJECT_DIR)/eco/size_in_place.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_max_transition $::env(ROUTE_ECO_MAX_SLEW) [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set work $::env(REPAIR_WORK)/last
file mkdir $work
set rules [dict create slow $::env(REPAIR_RULES_SLOW) fast $::env(REPAIR_RULES_FAST)]
source $::env(FLOW_SOURCE)/route/pre_global_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_blockages [eco_hard_blockages]
set functional [get_ports [concat $::env(REPAIR_CASE_ZERO) $::env(ROUTE_ECO_FUNCTIONAL_CASE)]]

proc last_report { title } {
  set_case_analysis 0 $::functional
  eco_report_timing "$title, functional mode"
  unset_case_analysis $::functional
}

eco_extract $rules $work/before
last_report "routed ECO, extracted"
report_check_types -max_slew -max_capacitance -violators > $work/before_limits.rpt

set snapshot [eco_snapshot]
global_route -start_incremental

# Code tree clock delay
# A delay cell after the tree's gate delays the whole gated branch, so the
# tree's own paths keep their balance. The five-lane block under the kit
# update took a clock buffer there (0.14 ns at ss); here the quads missed
# by 0.16 ns, so a delay cell takes its place.
set tree_gate [$block findInst $::env(ROUTE_LAST_TREE_GATE)]
set tree_clock [[$tree_gate findITerm GCLK] getNet]
insert_buffer -buffer_cell $::env(ROUTE_LAST_TREE_DELAY) -net [get_nets [$tree_clock getName]] \
  -load_pins [get_pins -of_objects [get_nets [$tree_clock getName]] -filter direction==input] \
  -location [lmap coordinate [$tree_gate getLocation] { ord::dbu_to_microns $coordinate }] \
  -buffer_name last_tree_clock_delay -net_name last_tree_clock
last_report "code tree clock delayed"

# Input ports over the slew limit
# A buffer at the first place in front of the pin where a cell can stand
# takes the long wire from the port's driver: straight in from the pin, or
# where no SRAM is in the way, at the mouth of the gap between SRAMs (or of
# the row's end) that is nearest the pin. The AHB and scan pins
# stand over the SRAM rows, and their wires reach the logic only through
# those gaps. A buffer straight in from the pin, which legalisation made
# of a buffer put at the pin, left 1,020 to 1,240 um of wire from the scan
# pins, and one where the port's old route first left the SRAM rows left
# up to 1,350 um. The wire from the pin also gets twice the spacing, since
# coupling is about half of its capacitance. The port's net and the new
# one stay kept, as every input net is.
proc last_pin_entry { bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr { 2 * [$block getDbUnitsPerMicron] }]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [eco_centre $bterm] pin_x pin_y
  set inward [expr { $pin_y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1 }]

  # SRAMs between the pin and the middle of the core, row by row
  set rows [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { ($inward < 0 && [$box yMax] < ([$core yMin] + [$core yMax]) / 2)
         || ($inward > 0 && [$box yMin] > ([$core yMin] + [$core yMax]) / 2) } {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set columns [list $pin_x]
  dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    lappend columns [expr { ([$core xMin] + [lindex $spans 0 0]) / 2 }]
    lappend columns [expr { ([lindex $spans end 1] + [$core xMax]) / 2 }]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      lappend columns [expr { ([lindex $left 1] + [lindex $right 0]) / 2 }]
    }
  }

  # The mouth of each column that runs past the SRAMs, and its distance
  # from the pin
  set best {}
  set best_length ""
  foreach x $columns {
    set y [expr { $inward < 0 ? min($pin_y, [$core yMax]) : max($pin_y, [$core yMin]) }]
    set crossed 0
    while { $y >= [$core yMin] && $y <= [$core yMax]
            && ([eco_blocked $x $y] || [eco_blocked $x [expr { $y + $inward * $row }]]) } {
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set crossed 1
        }
      }
      incr y [expr { $inward * $step }]
    }
    if { $crossed } {
      continue
    }
    set length [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_length eq "" || $length < $best_length } {
      set best [list $x $y]
      set best_length $length
    }
  }
  return $best
}

create_ndr -name last_port_spacing -spacing *2
set port_nets {}
foreach pin [eco_limit_pins $work/before_limits.rpt] {
  set net [eco_net_of $pin]
  if { $net eq "NULL" || $net in $port_nets || [$net getSigType] eq "CLOCK" } {
    continue
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend port_nets $net
      break
    }
  }
}
foreach net $port_nets {
  set name [$net getName]
  set bterm [lindex [$net getBTerms] 0]
  lassign [last_pin_entry $bterm] x y
  set loads [eco_loads $net]
  set length [expr { [$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] / double($dbu) }]
  unset_dont_touch [get_nets $name]
  insert_buffer -buffer_cell $::env(ROUTE_LAST_PORT_BUFFER) -net [get_nets $name] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name last_port_buffer -net_name last_port_net
  set buffer [[lindex [$net getITerms] 0] getInst]
  assign_ndr -ndr last_port_spacing -net $name
  set_dont_touch [get_nets $name]
  set_dont_touch [get_nets [[[eco_driver_of $buffer] getNet] getName]]
  puts [format "eco: input %s over the slew limit on %.0f um of wire: %s at (%.1f, %.1f)" $name \
    $length [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock and reset nets over the slew limit
# A clock net's driver becomes the strongest clock cell of its kind. On the
# layout of the repaired reset crossings, copies of the driver for the far
# SRAM isolating buffers took the load off the trunk net, and the lanes
# below it then took their clock about 0.3 ns early and missed setup by
# 0.48 ns. A link of the sample reset's tree, kept as built, gets the
# tree's own larger buffer.
set done {}
foreach pin [eco_limit_pins $work/before_limits.rpt] {
  set net [eco_net_of $pin]
  if { $net eq "NULL" || $net in $done || $net in $port_nets || [eco_driver $net] eq "NULL" } {
    continue
  }
  lappend done $net
  set inst [[eco_driver $net] getInst]
  set master [[$inst getMaster] getName]
  if { [$net getSigType] eq "CLOCK" } {
    set library_cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
    set strongest [expr { [get_property $library_cell is_inverter] ? $::env(ROUTE_LAST_CLOCK_INVERTER)
                          : $::env(ROUTE_ECO_CLOCK_BUFFER) }]
    if { $master ne $strongest } {
      replace_cell $inst $strongest
      puts "eco: $pin over the limit: [$inst getName] from $master to $strongest"
    }
  } elseif { [$inst isDoNotTouch] && [string match eco_reset_* [$inst getName]]
             && $master ne $::env(ROUTE_ECO_RESET_BUFFER) } {
    unset_dont_touch [get_cells [$inst getName]]
    replace_cell $inst $::env(ROUTE_ECO_RESET_BUFFER)
    set_dont_touch [get_cells [$inst getName]]
    puts "eco: $pin over the limit: [$inst getName] from $master to $::env(ROUTE_ECO_RESET_BUFFER)"
  }
}
last_report "ports, clocks and resets mended"

# Rounds of repair on extracted wires
# Setup is mended by sizing cells up where the larger cell fits in its row
# with either edge kept, and hold is repaired with scan free, as
# everywhere. With the left edge kept alone, lane 4's partial products
# still missed by 0.055 ns at sign-off behind a fa_1 that had no room on
# its right. Sized cells that legalisation moved instead left the
# functional mode 1.2 ns short. The first
# round takes the changes above with it. Unchanged cells stay locked, and
# only the touched nets are routed again. Sizing gained little after two
# rounds.
for { set round 1 } { $round <= $::env(ROUTE_LAST_ROUNDS) } { incr round } {
  if { $round > 1 } {
    set snapshot [eco_snapshot]
    global_route -start_incremental
  }
  set_case_analysis 0 $functional
  set sized [eco_size_in_place $::env(REPAIR_SETUP_MARGIN) $::env(DONT_USE_CELLS) 3 1]
  unset_case_analysis $functional
  puts "eco: round $round, [llength $sized] cells sized up"
  set locked [eco_lock $snapshot]
  repair_design
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
  last_report "round $round, wires estimated where changed"
  detailed_placement
  eco_route_touched $snapshot $work
  eco_release $locked
  global_connect
  eco_extract $rules $work/round$round
  last_report "round $round, routed and extracted"
}

# What sizing left goes to the place-and-route tool's own routed repair
# (tools/), on the functional mode, as in the routed ECO. Sign-off still
# found lane 4's partial products and a pre-summer entry 0.08 ns short
# after the sizing.
if { [env_var_exists_and_non_empty ROUTE_ECO_ROUTED_REPAIR] } {
  set_case_analysis 0 $functional
  source $::env(ROUTE_ECO_ROUTED_REPAIR)
  unset_case_analysis $functional
  eco_extract $rules $work/routed_repair
  last_report "routed repair, extracted"
  if { [eco_routed_hold $rules $work] } {
    last_report "hold repaired with scan free, extracted"
  }
}

# Clock delays for the last setup misses
# Sign-off still found lane 4's partial products up to 0.074 ns short at
# ss after the routed repair. Their sums come from registers 1.1 mm away,
# over chains of repeaters that neither sizing nor the routed repair could
# shorten. A register that still misses in the functional mode takes its
# clock through a delay cell of its own (useful skew), where its own
# outputs keep ROUTE_LAST_SKEW_ROOM of setup slack and its delayed clock
# stays no later than the latest register clock, so that the spread of
# the tree does not grow. Hold is then repaired with scan free.
proc last_latest_clock {} {
  set latest 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

proc last_skew_registers { room delay } {
  set latest [last_latest_clock]
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { ![$master isSequential] || ![string match *__*df* [$master getName]]
         || [$inst findITerm CLK] eq "NULL" || $inst in $registers } {
      continue
    }
    set clock_pin [get_pins [eco_escape [$inst getName]]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival + $delay > $latest } {
      continue
    }
    set outputs [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if { [llength $outputs] == 0 } {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack }]]
    if { $worst < $room } {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

set snapshot [eco_snapshot]
global_route -start_incremental
set_case_analysis 0 $functional
set skewed [last_skew_registers $::env(ROUTE_LAST_SKEW_ROOM) $::env(ROUTE_LAST_SKEW_DELAY)]
unset_case_analysis $functional
foreach inst $skewed {
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  insert_buffer -buffer_cell $::env(ROUTE_LAST_SKEW_CELL) -net [get_nets [$clock_net getName]] \
    -load_pins [get_pins [eco_escape $name]/CLK] \
    -location [lmap coordinate [$inst getLocation] { ord::dbu_to_microns $coordinate }] \
    -buffer_name last_skew -net_name last_skew_clock
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  puts "eco: $name takes its clock through a delay cell"
}
if { [llength $skewed] > 0 } {
  set locked [eco_lock $snapshot]
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
  detailed_placement
  eco_route_touched $snapshot $work
  eco_release $locked
  global_connect
  eco_extract $rules $work/skew
  last_report "[llength $skewed] registers' clocks delayed, hold repaired, extracted"
} else {
  global_route -end_incremental
}

# Cells whose pin the router reached through a contact that merges with
# the cell's own
# Sign-off's DRC found rule ct.1_b (an mcon longer than 0.17 um) on the
# layout of commit e558205 where the router's contact to the li1 part of
# u_control.last_word[0]'s SET_B pin overlapped the contact inside the
# cell; the router's own check does not see the cell's contacts. The rows
# there have no free site beside it, so each cell named in
# ROUTE_LAST_FLIP_CELLS is mirrored in its place, which keeps its outline
# and gives the router other accesses to its pins, and its nets are routed
# again.
if { [env_var_exists_and_non_empty ROUTE_LAST_FLIP_CELLS] } {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set mirror [dict create R0 MY MY R0 R180 MX MX R180]
  foreach name $::env(ROUTE_LAST_FLIP_CELLS) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "route_last: no cell $name to mirror"
    }
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    set orient [$inst getOrient]
    $inst setOrient [dict get $mirror $orient]
    $inst setLocation {*}$corner
    puts "eco: $name mirrored from $orient to [$inst getOrient]"
  }
  eco_route_touched $snapshot $work
  global_connect
  eco_extract $rules $work/mirrored
  last_report "cells mirrored for their pins' contacts, extracted"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/after_limits.rpt
write_db $::env(RESULTS_DIR)/5_2_route.odb
