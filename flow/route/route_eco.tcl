# Routed ECO: the misses that remain after the repair with extracted wires
#
# The repair before it (post_route_repair.tcl) estimates every wire that it
# changes as a straight tree between the pins, and some misses lie beyond
# what such an estimate sees. Each is mended here on the routed block, with
# every other cell locked and only the touched nets routed again:
#
# - a banned cell left by an earlier step: the allowed cell of the same
#   function;
# - a clock port whose first tree cell stands far inside the core, so that
#   the port's own driver slews over the limit on the long net: a clock
#   buffer at the port drives the net instead;
# - a net that the router led round an SRAM row or a crowded area, many
#   times longer than the straight way between its pins: a buffer at the
#   point of its route that lies halfway between driver and load by
#   distance;
# - a clock net whose edge at the registers is slower than the clocks'
#   limit at the typical corner: its driver is sized up;
# - a clock net over its limit whose driver has no larger size: far SRAM
#   clock isolating buffers get copies of the driver.
#
# Timing is then repaired once more against the extracted wires: setup in
# the functional mode, as sign-off times it, and hold with scan free, so
# that shift paths keep their hold repair. With scan free the flow's
# repair had spent itself on a reset path of test mode (u_cdc's resets,
# -2.7 ns) that no sign-off mode times, and left the code tree's quads at
# -1.38 ns in sign-off's functional mode. Between the two, the buffers on
# data paths that still miss are taken out and their nets buffered again.
# Once routed, the place-and-route tool's own routed repair takes the
# functional mode on extracted wires, and the last pins over the slew
# limit get a larger driver or a buffer.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SOURCE)/route/incremental.tcl
source $::env(FLOW_SOURCE)/route/route_eco_procs.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# The ECO's extraction reads the tree's top nets lighter than sign-off's
# (clknet_1_0_0_clk_sample of the eighth layout: 0.415 pF and 706 ohms
# against 0.483 pF and 885 ohms), so its repairs aim under the limit
if { [env_var_exists_and_non_empty ROUTE_ECO_MAX_SLEW] } {
  set_max_transition $::env(ROUTE_ECO_MAX_SLEW) [current_design]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set work $::env(REPAIR_WORK)/eco
file mkdir $work
set rules [dict create slow $::env(REPAIR_RULES_SLOW) fast $::env(REPAIR_RULES_FAST)]
source $::env(FLOW_SOURCE)/route/pre_global_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

eco_extract $rules $work/before
eco_report_timing "routed and repaired, extracted"
report_check_types -max_slew -max_capacitance -violators > $work/before_limits.rpt

set eco_blockages [eco_hard_blockages]

set snapshot [eco_snapshot]
global_route -start_incremental
set changes 0

# Banned cells: the antenna repair after global route took its load cells
# from the whole library (a clkinv_1 on the seventh layout)
source $::env(PROJECT_DIR)/eco/replace_banned.tcl
set handle [open $::env(ROUTE_ECO_BANNED)]
set banned [split [string trim [read $handle]] "\n"]
close $handle
dict for {master count} [eco_replace_banned $banned] {
  puts "eco: replaced $count $master"
  incr changes $count
}

# Clock ports with long nets
set clock_buffer $::env(ROUTE_ECO_CLOCK_BUFFER)
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      continue
    }
    set net [$bterm getNet]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set length [expr { [$wire getLength] / double($dbu) }]
    if { $length <= $::env(ROUTE_ECO_PORT_WIRE) } {
      continue
    }
    lassign [eco_centre $bterm] x y
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
      -load_pins [eco_loads $net] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_port_$name -net_name eco_port_clock_$name
    puts [format "eco: clock port %s drove %.0f um of wire: %s at the port" $name $length $clock_buffer]
    incr changes
  }
}

# Nets led the long way round
set index 0
foreach pin [eco_limit_pins $work/before_limits.rpt] {
  set net [eco_net_of $pin]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
       || [eco_driver $net] eq "NULL" || [info exists done($net)] } {
    continue
  }
  set done($net) 1
  set length [expr { [[$net getWire] getLength] / double($dbu) }]
  set straight [eco_hpwl $net]
  if { $length < $::env(ROUTE_ECO_DETOUR) * $straight || $length < $::env(ROUTE_ECO_DETOUR_WIRE) } {
    puts [format "eco: %s over its limit on %s, %.0f um routed for %.0f um straight: left to repair" \
      $pin [$net getName] $length $straight]
    continue
  }
  lassign [eco_halfway $net] x y
  insert_buffer -buffer_cell $::env(ROUTE_ECO_DETOUR_BUFFER) -net [get_nets [$net getName]] \
    -load_pins [eco_loads $net] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_detour_$index -net_name eco_detour_net_$index
  puts [format "eco: %s routed %.0f um for %.0f um straight: buffer at (%.1f, %.1f)" \
    [$net getName] $length $straight [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  incr index
  incr changes
}

set locked [eco_lock $snapshot]
detailed_placement
eco_release $locked

set sized {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $::env(ROUTE_ECO_CLOCK_SLEW) } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { $inst in $sized } {
    continue
  }
  set master [[$inst getMaster] getName]
  set bigger [eco_bigger $master]
  if { $bigger eq "" } {
    puts [format "eco: clock pin %s at %.3f ns, driver %s (%s) has no larger size" \
      [get_full_name $pin] $slew [$inst getName] $master]
    continue
  }
  replace_cell $inst $bigger
  lappend sized $inst
  puts [format "eco: clock pin %s at %.3f ns: %s from %s to %s" [get_full_name $pin] $slew \
    [$inst getName] $master $bigger]
  incr changes
}

for { set round 1 } { $round <= 3 } { incr round } {
  report_check_types -max_slew -max_capacitance -violators > $work/clock_limits_$round.rpt
  set sized_nets {}
  foreach pin [eco_limit_pins $work/clock_limits_$round.rpt] {
    set net [eco_net_of $pin]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || $net in $sized_nets } {
      continue
    }
    lappend sized_nets $net
    incr changes [eco_size_driver $net]
  }
  if { $sized_nets == {} } {
    break
  }
}

if { [env_var_exists_and_non_empty ROUTE_ECO_RESET_TREE] } {
  incr changes [eco_reset_tree $::env(ROUTE_ECO_RESET_TREE)]
}

puts "eco: $changes changes to the clocks and the long routes"
eco_report_timing "changed, wires estimated where changed"

# Repair against what is extracted where nothing changed
set locked [eco_lock $snapshot]
repair_design
set scan_ports [get_ports $::env(ROUTE_ECO_FUNCTIONAL_CASE)]
set_case_analysis 0 $scan_ports
eco_report_timing "functional mode"
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
eco_report_timing "functional mode, setup repaired"

# The repairs before routing left chains of small buffers on long nets
# (config to the lanes of row N: 30 buffers, 9 ns at ss). The buffers on
# the paths that still miss are taken out, and the nets buffered again
# as a whole.
set chained {}
foreach path [find_timing_paths -path_delay max -slack_max -0.001 -group_path_count 1000 \
                -endpoint_path_count 1] {
  # Not the resets: taken out there, the repair left the reset's fan-out
  # to the pre-summer 4.2 ns late on a trial layout
  if { [string match {*/RESET_B} [get_full_name [get_property $path endpoint]]]
       || [string match {*/SET_B} [get_full_name [get_property $path endpoint]]] } {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A path to an output port ends on the port, which belongs to no cell
    if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      continue
    }
    # Links of a chain alone: the buffer's input and output nets have one
    # load each. Taking out buffers that fan out as well left a trial
    # layout 1.5 ns later.
    set inst [sta::sta_to_db_inst $cell]
    set links 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
        incr links
      }
    }
    if { $links == 2 } {
      lappend chained [get_full_name $cell]
    }
  }
}
set chained [lsort -unique $chained]
puts "eco: [llength $chained] buffers on the paths that miss setup in the functional mode"
if { $chained != {} } {
  # Locked cells that go are dropped from the list that is released later
  set locked_names [lmap inst $locked { $inst getName }]
  remove_buffers {*}$chained
  set locked {}
  foreach name $locked_names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend locked $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
  eco_report_timing "functional mode, chains buffered again"
}

unset_case_analysis $scan_ports
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
eco_report_timing "repaired, wires estimated where changed"
detailed_placement
set changed [eco_changed_cells $snapshot]
set kinds [dict create]
dict for {name kind} $changed {
  dict incr kinds $kind
}
puts "eco: [dict size $changed] cells changed ($kinds)"

eco_route_touched $snapshot $work
eco_release $locked
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

eco_extract $rules $work/after
eco_report_timing "ECO routed, extracted"

# The repair estimated every wire that it changed. The place-and-route
# tool's own routed repair (tools/) then repairs the functional mode on
# extracted wires, routing and extracting again after each round, and
# shift paths get a last hold repair with scan free. Slews are mended
# before the routed repair as well as after it, because a halfway buffer on
# an SRAM's clock net moves that lane's read window: mended only at the
# end, it left lane 11's reads behind the latches 0.021 ns short at
# sign-off on a trial layout, where the routed repair had seen the clock
# without it.
if { [env_var_exists_and_non_empty ROUTE_ECO_ROUTED_REPAIR] } {
  eco_mend_slews $work $rules $dbu first
  if { [env_var_exists_and_non_empty REPAIR_CASE_ZERO] } {
    set_case_analysis 0 [get_ports $::env(REPAIR_CASE_ZERO)]
  }
  set_case_analysis 0 $scan_ports
  source $::env(ROUTE_ECO_ROUTED_REPAIR)
  unset_case_analysis $scan_ports
  eco_extract $rules $work/final
  eco_report_timing "routed repair, extracted"
  if { [eco_routed_hold $rules $work] } {
    eco_report_timing "hold repaired with scan free, extracted"
  }

  eco_mend_slews $work $rules $dbu last
  if { [env_var_exists_and_non_empty REPAIR_CASE_ZERO] } {
    set_case_analysis 0 [get_ports $::env(REPAIR_CASE_ZERO)]
  }
  set_case_analysis 0 $scan_ports
  eco_report_timing "functional mode, extracted"
  unset_case_analysis $scan_ports
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/after_limits.rpt
write_db $::env(RESULTS_DIR)/5_2_route.odb
