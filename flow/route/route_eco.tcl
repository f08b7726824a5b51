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

# Pins over their slew or capacitance limit in a report of check types,
# but for the macro pins that the constraints list with limits of their own
proc eco_limit_pins { report } {
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]
         && ![string match {*u_macro/*} $pin] && $pin ni $pins } {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

proc eco_net_of { pin } {
  set block [ord::get_db_block]
  if { [string first / $pin] < 0 } {
    set bterm [$block findBTerm $pin]
    return [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  }
  set iterm [$block findITerm $pin]
  return [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Loads of a net as STA pins, and their half-perimeter with the driver in um
proc eco_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  return $loads
}

proc eco_hpwl { net } {
  set xs {}
  set ys {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [eco_centre $object] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
                 / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Every point of a routed wire
proc eco_wire_points { wire } {
  set points {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    set point [$path cget -point]
    lappend points [list [$point getX] [$point getY]]
    while { [$paths getNextShape $shape] } {
      set point [$shape cget -point]
      lappend points [list [$point getX] [$point getY]]
    }
  }
  return $points
}

# Hard placement blockages (the SRAMs with their halos), where no cell
# can stand
set eco_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend eco_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc eco_blocked { x y } {
  foreach box $::eco_blockages {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# The point of the route, outside the blockages, about as far from the driver as from the farthest
# load, the farthest out of such points: on a route led round an SRAM row
# that is where it turns, on a straight one its middle
proc eco_halfway { net } {
  set driver [eco_driver $net]
  lassign [eco_centre [expr { $driver eq "NULL" ? [lindex [$net getBTerms] 0] : $driver }]] dx dy
  set far {}
  set far_distance -1
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    if { $object eq $driver } {
      continue
    }
    lassign [eco_centre $object] x y
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $distance > $far_distance } {
      set far [list $x $y]
      set far_distance $distance
    }
  }
  lassign $far lx ly
  set best {}
  set best_score ""
  foreach point [eco_wire_points [$net getWire]] {
    lassign $point x y
    if { [eco_blocked $x $y] } {
      continue
    }
    set from_driver [expr { abs($x - $dx) + abs($y - $dy) }]
    set from_load [expr { abs($x - $lx) + abs($y - $ly) }]
    set score [expr { abs($from_driver - $from_load) - 0.25 * ($from_driver + $from_load) }]
    if { $best_score eq "" || $score < $best_score } {
      set best $point
      set best_score $score
    }
  }
  return $best
}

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

# Clock nets with slow edges at the registers. The limit is the clocks'
# at the typical corner, which this session does not load, so the slow
# corner's slew stands in at ROUTE_ECO_CLOCK_SLEW. A driver is sized up one
# step within its family, the clock gates' too.
proc eco_bigger { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> family size] } {
    return ""
  }
  foreach step {2 4 6 8 12 16} {
    if { $step <= $size } {
      continue
    }
    set bigger [[ord::get_db] findMaster $family$step]
    if { $bigger eq "NULL" } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $family$step] } {
        set barred 1
      }
    }
    if { !$barred } {
      return $family$step
    }
  }
  return ""
}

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
# A larger clock cell loads the net before it more, so clock nets that
# are still over their slew or capacitance limit get a larger driver too
proc eco_size_driver { net } {
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set bigger [eco_bigger $master]
  if { $bigger eq "" } {
    set copies [eco_copy_driver $net]
    puts "eco: clock net [$net getName] over its limit, driver [$inst getName] ($master) has no larger size:\
      $copies copies"
    return $copies
  }
  replace_cell $inst $bigger
  puts "eco: clock net [$net getName] over its limit: [$inst getName] from $master to $bigger"
  return 1
}

# The SRAM trim hangs each moved gate's isolating buffer on a trunk net
# from where it was first put, so a top net can carry wires to lanes
# across the core (2.4 mm on the eighth layout). Where the trunk driver
# has no larger size, each isolating buffer over ROUTE_ECO_COPY_DISTANCE
# um away gets a copy of the driver of its own, beside it and on the
# same input, so that the SRAM's clock keeps its lead.
proc eco_copy_driver { net } {
  set block [ord::get_db_block]
  set driver [eco_driver $net]
  set inst [$driver getInst]
  # A net with one load already has the driver to itself
  if { [llength [$net getITerms]] <= 2 } {
    return 0
  }
  set input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      set input $iterm
    }
  }
  if { $input eq "NULL" } {
    return 0
  }
  lassign [$inst getLocation] x y
  set copies 0
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if { $load eq $driver || ![string match sram_isolate_* [$buffer getName]] } {
      continue
    }
    lassign [$buffer getLocation] load_x load_y
    set distance [expr { (abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron]) }]
    if { $distance <= $::env(ROUTE_ECO_COPY_DISTANCE) } {
      continue
    }
    set name eco_clock_copy_[$buffer getName]
    if { [$block findInst $name] ne "NULL" } {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    $load disconnect
    $load connect $copy_net
    puts [format "eco: %s %.0f um from the driver of %s: driven by %s" [$buffer getName] $distance \
      [$net getName] $name]
    incr copies
  }
  return $copies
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
    if { [get_property $pin direction] ne "output" } {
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

# Nets touched since the snapshot routed again
proc eco_route_touched { snapshot work } {
  eco_destroy_touched_wires $snapshot
  global_route -end_incremental
  eco_route $work/route_drc.rpt free_cell
  eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt free_cell
}

eco_route_touched $snapshot $work
eco_release $locked
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

eco_extract $rules $work/after
eco_report_timing "ECO routed, extracted"

# The SRAM trim's delay cell on an isolating buffer's net, taken out
proc eco_remove_trim { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { [string match sram_trim_* [[$iterm getInst] getName]] } {
      lappend cells [$iterm getInst]
    }
  }
  foreach cell $cells {
    set name [$cell getName]
    set output [[$cell findITerm X] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if { ![$load isOutputSignal] } {
        lappend loads $load
      }
    }
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $cell
    foreach load $loads {
      $load connect $net
    }
    odb::dbNet_destroy $output
    puts "eco: SRAM trim cell $name taken out"
  }
}

# Cells changed since the snapshot legalised with the others locked, and
# their nets routed again
proc eco_reroute { snapshot work } {
  set locked [eco_lock $snapshot]
  detailed_placement
  eco_route_touched $snapshot $work
  eco_release $locked
  global_connect
}

# The repair estimated every wire that it changed. The place-and-route
# tool's own routed repair (tools/) then repairs the functional mode on
# extracted wires, routing and extracting again after each round, and
# shift paths get a last hold repair with scan free.
if { [env_var_exists_and_non_empty ROUTE_ECO_ROUTED_REPAIR] } {
  set_case_analysis 0 $scan_ports
  source $::env(ROUTE_ECO_ROUTED_REPAIR)
  unset_case_analysis $scan_ports
  eco_extract $rules $work/final
  eco_report_timing "routed repair, extracted"
  if { [sta::worst_slack -min] < $::env(REPAIR_HOLD_MARGIN) } {
    set snapshot [eco_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
    eco_reroute $snapshot $work
    eco_extract $rules $work/final_hold
    eco_report_timing "hold repaired with scan free, extracted"
  }

  # Pins still over the ECO's slew limit: a buffer or inverter that drives
  # them two sizes up, or, at its largest size, a buffer halfway along the
  # route. Limits hold in every mode, so scan_mode is free here: held at 0,
  # it hid a buf_6 on 909 um of wire at 0.82 ns on a trial layout, which
  # the routed repair had left. Other gates stay as they are: sized up on
  # a trial layout, a nand2 on the pre-summer's mask slowed the mask's own
  # net by 1.9 ns.
  if { [env_var_exists_and_non_empty REPAIR_CASE_ZERO] } {
    unset_case_analysis [get_ports $::env(REPAIR_CASE_ZERO)]
  }
  report_check_types -max_slew -violators > $work/last_limits.rpt
  set last [eco_limit_pins $work/last_limits.rpt]
  if { $last != {} } {
    set snapshot [eco_snapshot]
    global_route -start_incremental
    set mended {}
    set index 0
    foreach pin $last {
      set net [eco_net_of $pin]
      if { $net eq "NULL" || $net in $mended || [eco_driver $net] eq "NULL" } {
        continue
      }
      lappend mended $net
      set inst [[eco_driver $net] getInst]
      set master [[$inst getMaster] getName]
      set library_cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
      if { ![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter] } {
        puts "eco: $pin over the limit, driven by [$inst getName] ($master): left"
        continue
      }
      set bigger [eco_bigger $master]
      if { $bigger ne "" && [eco_bigger $bigger] ne "" } {
        set bigger [eco_bigger $bigger]
      }
      if { $bigger ne "" } {
        replace_cell $inst $bigger
        puts "eco: $pin over the limit: [$inst getName] from $master to $bigger"
        continue
      }
      set buffer [expr { [$net getSigType] eq "CLOCK" ? $::env(ROUTE_ECO_CLOCK_BUFFER)
                         : $::env(ROUTE_ECO_DETOUR_BUFFER) }]
      set loads [eco_loads $net]
      lassign [eco_halfway $net] x y
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco_last_$index -net_name eco_last_net_$index
      puts "eco: $pin over the limit, [$inst getName] ($master) has no larger size: $buffer halfway"
      incr index
      # The buffer delays an SRAM's clock as much as the trim's delay cell
      # did, so that cell goes
      foreach load $loads {
        set isolate [[sta::sta_to_db_pin $load] getInst]
        if { [string match sram_isolate_* [$isolate getName]] } {
          eco_remove_trim [[$isolate findITerm X] getNet]
        }
      }
    }
    eco_reroute $snapshot $work
    eco_extract $rules $work/last
    eco_report_timing "last slews mended, extracted"
  }
  if { [env_var_exists_and_non_empty REPAIR_CASE_ZERO] } {
    set_case_analysis 0 [get_ports $::env(REPAIR_CASE_ZERO)]
  }
  set_case_analysis 0 $scan_ports
  eco_report_timing "functional mode, extracted"
  unset_case_analysis $scan_ports
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/after_limits.rpt
write_db $::env(RESULTS_DIR)/5_2_route.odb
