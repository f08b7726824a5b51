# Procedures of the routed ECO (route_eco.tcl) and of the last misses
# (route_last.tcl)

# Hard placement blockages (the SRAMs with their halos), where no cell
# can stand
proc eco_hard_blockages {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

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

# Every point of a routed wire, with the index of its path
proc eco_wire_points { wire } {
  set points {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set index 0
  while { [$paths getNextPath $path] } {
    set point [$path cget -point]
    lappend points [list [$point getX] [$point getY] $index]
    while { [$paths getNextShape $shape] } {
      set point [$shape cget -point]
      lappend points [list [$point getX] [$point getY] $index]
    }
    incr index
  }
  return $points
}

# The point halfway along the route of a net with one load, outside the
# blockages. On a route led round an SRAM row the point halfway between
# the pins by distance can lie near one end of it: a buffer put there on a
# trial layout left 1,573 um of wire to the load.
proc eco_route_middle { net } {
  set points [eco_wire_points [$net getWire]]
  set lengths {}
  set total 0
  set previous {}
  foreach point $points {
    lassign $point x y path
    if { $previous ne {} && [lindex $previous 2] == $path } {
      set total [expr { $total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    lappend lengths $total
    set previous $point
  }
  set best {}
  set best_score ""
  foreach point $points length $lengths {
    lassign $point x y
    if { [eco_blocked $x $y] } {
      continue
    }
    set score [expr { abs($length - $total / 2.0) }]
    if { $best_score eq "" || $score < $best_score } {
      set best [list $x $y]
      set best_score $score
    }
  }
  return $best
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

# A point outside the SRAMs and their halos, moved toward another
proc eco_free_point { x y toward_x toward_y } {
  set step [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  for { set tries 0 } { $tries < 1000 && [eco_blocked $x $y] } { incr tries } {
    if { abs($toward_x - $x) >= 1 } {
      set x [expr { $x + max(-$step, min($step, $toward_x - $x)) }]
    } else {
      set y [expr { $y + max(-$step, min($step, $toward_y - $y)) }]
    }
  }
  return [list $x $y]
}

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

    # Over ROUTE_ECO_COPY_SPLIT um a clock buffer halfway takes the far half
    # of the wire, and the lane's trim cell goes, since the buffer delays
    # its SRAM's clock about as much. Lane 11's copy net of 2.5 mm slewed
    # at 0.87 ns at sign-off on a trial layout, where the ECO's extraction
    # read it under 0.65 ns.
    if { $distance > $::env(ROUTE_ECO_COPY_SPLIT) } {
      lassign [eco_free_point [expr { ($x + $load_x) / 2 }] [expr { ($y + $load_y) / 2 }] $x $y] half_x half_y
      set half [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ROUTE_ECO_CLOCK_BUFFER)] ${name}_half]
      $half setLocation [expr { int($half_x) }] [expr { int($half_y) }]
      $half setPlacementStatus PLACED
      [$half findITerm A] connect $copy_net
      set half_net [odb::dbNet_create $block ${name}_half_clock]
      $half_net setSigType CLOCK
      [$half findITerm X] connect $half_net
      $load disconnect
      $load connect $half_net
      eco_remove_trim [[$buffer findITerm X] getNet]
      puts "eco: [$buffer getName] driven through ${name}_half"
    }
  }
  return $copies
}

# The sample domain's reset fan-out, built as a tree. The repairs before
# routing had strung the net behind the reset synchronizer's test-mode mux
# as chains of up to 34 buffers and inverters (9.1 ns at ss), and recovery
# at the pre-summer's pointers missed by up to 0.117 ns at sign-off. The
# chains are taken out, and the registers are split in halves by location
# until each part holds at most ROUTE_ECO_RESET_LEAF pins within
# ROUTE_ECO_RESET_SPAN um of half-perimeter. A buffer drives each part
# from the middle of its pins. A buffer at the mux drives the top, or an
# inverter where the chains held an odd number of inverters.
proc eco_repeater { master } {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]
}

proc eco_inverter { master } {
  return [regexp {__(clk)?inv_\d+$} $master]
}

# Buffers and inverters below a net, and the pins that they end on with
# the parity of the inverters on the way
proc eco_repeater_cone { net } {
  set repeaters {}
  set ends {}
  set queue [list [list $net 0]]
  while { $queue != {} } {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # An antenna load is an inverter that drives nothing, so it ends
      # the cone like any other load
      if { [eco_repeater $master] && [[eco_driver_of $inst] getNet] ne "NULL" } {
        lappend repeaters $inst
        lappend queue [list [[eco_driver_of $inst] getNet] [expr { $parity ^ [eco_inverter $master] }]]
      } else {
        lappend ends [list $iterm $parity]
      }
    }
  }
  return [list $repeaters $ends]
}

proc eco_driver_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_new_cell { master_name name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# A subtree over pins given as {iterm x y}: its top cell's input pin and
# where it stands
proc eco_reset_subtree { pins name } {
  set xs [lsort -integer [lmap pin $pins { lindex $pin 1 }]]
  set ys [lsort -integer [lmap pin $pins { lindex $pin 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  set span [expr { ($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  if { [llength $pins] == 1
       || ([llength $pins] <= $::env(ROUTE_ECO_RESET_LEAF) && $span <= $::env(ROUTE_ECO_RESET_SPAN)) } {
    set loads [lmap pin $pins { lindex $pin 0 }]
    set master $::env(ROUTE_ECO_RESET_LEAF_BUFFER)
  } else {
    # Halves along the wider spread
    set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $pins]
    set middle [expr { [llength $sorted] / 2 }]
    set loads [list [eco_reset_subtree [lrange $sorted 0 [expr { $middle - 1 }]] ${name}_0] \
                 [eco_reset_subtree [lrange $sorted $middle end] ${name}_1]]
    set master $::env(ROUTE_ECO_RESET_BUFFER)
  }
  set loads_xy {}
  set x 0
  set y 0
  foreach load $loads {
    if { [llength $load] == 3 } {
      lassign $load iterm lx ly
    } else {
      set iterm $load
      lassign [eco_centre $iterm] lx ly
    }
    set x [expr { $x + $lx }]
    set y [expr { $y + $ly }]
    lappend loads_xy $iterm
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  # Under an SRAM or its halo the cell goes to the load nearest the middle
  if { [eco_blocked $x $y] } {
    set nearest ""
    foreach iterm $loads_xy {
      lassign [eco_centre $iterm] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set to [list $lx $ly]
      }
    }
    lassign $to x y
  }
  set inst [eco_new_cell $master $name $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [eco_driver_of $inst] connect $net
  set index 0
  foreach iterm $loads_xy {
    eco_reset_reach $iterm $x $y $net ${name}_reach_$index
    incr index
  }
  return [list [$inst findITerm A] $x $y]
}

# A load further than ROUTE_ECO_RESET_REACH um from its driver is reached
# through repeaters spaced along an L from the driver: on thin layers the
# tree's top links of 1 to 2 mm slewed at up to 1.41 ns on a trial layout.
# The L runs x first unless more of its repeater points then fall under an
# SRAM or its halo than y first: on the layout of the repaired reset
# crossings the x-first L of the tree's top link ran along an SRAM row, each
# repeater was pushed back to the driver, and the last one drove 2.0 mm of
# wire at 1.86 ns.
proc eco_reset_reach_point { x y lx ly along x_first } {
  set dx [expr { abs($lx - $x) }]
  set dy [expr { abs($ly - $y) }]
  if { $x_first } {
    if { $along <= $dx } {
      return [list [expr { $x + ($lx > $x ? $along : -$along) }] $y]
    }
    return [list $lx [expr { $y + ($ly > $y ? $along - $dx : $dx - $along) }]]
  }
  if { $along <= $dy } {
    return [list $x [expr { $y + ($ly > $y ? $along : -$along) }]]
  }
  return [list [expr { $x + ($lx > $x ? $along - $dy : $dy - $along) }] $ly]
}

proc eco_reset_reach { load x y net name } {
  set reach [expr { $::env(ROUTE_ECO_RESET_REACH) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  lassign [eco_centre $load] lx ly
  set distance [expr { abs($lx - $x) + abs($ly - $y) }]
  set count [expr { int(ceil($distance / double($reach))) - 1 }]
  if { $count <= 0 } {
    $load connect $net
    return
  }
  set blocked [dict create 1 0 0 0]
  foreach x_first {1 0} {
    for { set index 1 } { $index <= $count } { incr index } {
      set along [expr { $distance * $index / double($count + 1) }]
      lassign [eco_reset_reach_point $x $y $lx $ly $along $x_first] px py
      if { [eco_blocked $px $py] } {
        dict incr blocked $x_first
      }
    }
  }
  set x_first [expr { [dict get $blocked 0] < [dict get $blocked 1] ? 0 : 1 }]
  # From the load back toward the driver
  set driven $load
  for { set index $count } { $index >= 1 } { incr index -1 } {
    set along [expr { $distance * $index / double($count + 1) }]
    lassign [eco_reset_reach_point $x $y $lx $ly $along $x_first] px py
    lassign [eco_free_point $px $py $x $y] px py
    set repeater [eco_new_cell $::env(ROUTE_ECO_RESET_LEAF_BUFFER) ${name}_$index $px $py]
    set repeater_net [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    [eco_driver_of $repeater] connect $repeater_net
    $driven connect $repeater_net
    set driven [$repeater findITerm A]
  }
  $driven connect $net
}

proc eco_reset_tree { register } {
  set block [ord::get_db_block]
  set cells [get_cells $register]
  if { [llength $cells] != 1 } {
    utl::error FLW 720 "[llength $cells] reset registers match $register."
  }
  set start [sta::sta_to_db_inst [lindex $cells 0]]
  # The net below the first gate after the register's buffers (the
  # test-mode mux), which drives the most pins
  lassign [eco_repeater_cone [[eco_driver_of $start] getNet]] repeaters ends
  set root NULL
  set root_count 0
  foreach end $ends {
    set output [eco_driver_of [[lindex $end 0] getInst]]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set count [llength [lindex [eco_repeater_cone [$output getNet]] 1]]
    if { $count > $root_count } {
      set root [$output getNet]
      set root_count $count
    }
  }
  if { $root eq "NULL" } {
    utl::error FLW 721 "No reset fan-out below $register."
  }
  if { [$root getBTerms] != {} } {
    utl::error FLW 722 "The reset net [$root getName] reaches a port."
  }
  lassign [eco_repeater_cone $root] repeaters ends
  set driver [eco_driver $root]
  lassign [eco_centre $driver] root_x root_y

  # Chains out
  foreach end $ends {
    [lindex $end 0] disconnect
  }
  foreach inst $repeaters {
    set output [[eco_driver_of $inst] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && $output ne $root } {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm [$root getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
    }
  }

  # A tree for each polarity, its head at the mux
  foreach parity {0 1} {
    set pins {}
    foreach end $ends {
      lassign $end iterm end_parity
      if { $end_parity == $parity } {
        lassign [eco_centre $iterm] x y
        lappend pins [list $iterm $x $y]
      }
    }
    if { $pins == {} } {
      continue
    }
    lassign [eco_reset_subtree $pins eco_reset_${parity}] top
    set head_master [expr { $parity ? $::env(ROUTE_ECO_RESET_INVERTER) : $::env(ROUTE_ECO_RESET_LEAF_BUFFER) }]
    set head [eco_new_cell $head_master eco_reset_head_${parity} $root_x $root_y]
    set head_net [odb::dbNet_create $block eco_reset_head_${parity}_net]
    [$head findITerm A] connect $root
    [eco_driver_of $head] connect $head_net
    eco_reset_reach $top $root_x $root_y $head_net eco_reset_head_${parity}_reach
    puts "eco: reset fan-out of [$root getName]: [llength $pins] pins of parity $parity on a tree"
  }
  # The repairs leave the tree as it is built: free, the ECO's first
  # repair sized its cells down against estimated wires and strung 22
  # buffers along one branch on a trial layout
  foreach inst [$block getInsts] {
    if { [string match eco_reset_* [$inst getName]] } {
      $inst setDoNotTouch 1
      [[eco_driver_of $inst] getNet] setDoNotTouch 1
    }
  }
  $root setDoNotTouch 1
  puts "eco: [llength $repeaters] buffers and inverters of the reset's chains taken out"
  return [expr { [llength $repeaters] + 1 }]
}

# Nets touched since the snapshot routed again
proc eco_route_touched { snapshot work } {
  eco_destroy_touched_wires $snapshot
  global_route -end_incremental
  eco_route $work/route_drc.rpt free_cell
  eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt free_cell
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

# Hold repaired with scan free where the routed repair left it under the
# margin, and the touched nets routed again and extracted
proc eco_routed_hold { rules work } {
  if { [sta::worst_slack -min] >= $::env(REPAIR_HOLD_MARGIN) } {
    return 0
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
  eco_reroute $snapshot $work
  eco_extract $rules $work/final_hold
  return 1
}

# A driver sized up to the first of the given cells that lowers the count
# of pins over the slew limit and leaves the total negative slack no worse
proc eco_try_sizes { inst masters } {
  set old [[$inst getMaster] getName]
  set count [sta::max_slew_violation_count]
  set total [sta::total_negative_slack -max]
  foreach master $masters {
    replace_cell $inst $master
    if { [sta::max_slew_violation_count] < $count && [sta::total_negative_slack -max] >= $total - 0.001 } {
      return $master
    }
    replace_cell $inst $old
  }
  return ""
}

# Pins still over the ECO's slew limit: the driver sized up, a buffer or
# inverter two sizes or one, another gate one size or two, where that
# pays. A buffer or inverter that has no larger size gets a buffer halfway
# along the route, or, on a clock net with several loads, copies for its
# far SRAM isolating buffers. Limits hold in every mode, so scan_mode is free here:
# held at 0, it hid a buf_6 on 909 um of wire at 0.82 ns on a trial
# layout, which the routed repair had left. Without the check on the count
# and the total slack, a nand2 on the pre-summer's mask sized up slowed
# the mask's own net by 1.9 ns, and a buffer sized up took its driving
# xnor2 to 1.0 ns, on trial layouts.
proc eco_mend_slews { work rules dbu stem } {
  if { [env_var_exists_and_non_empty REPAIR_CASE_ZERO] } {
    unset_case_analysis [get_ports $::env(REPAIR_CASE_ZERO)]
  }
  report_check_types -max_slew -violators > $work/${stem}_limits.rpt
  set last [eco_limit_pins $work/${stem}_limits.rpt]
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
      if { [$inst isDoNotTouch] || [$net isDoNotTouch] } {
        puts "eco: $pin over the limit, driven by [$inst getName] ($master), kept as it is: left"
        continue
      }
      set library_cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
      set repeater [expr { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] }]
      set one [eco_bigger $master]
      set two [expr { $one eq "" ? "" : [eco_bigger $one] }]
      set sizes [expr { $repeater ? [list $two $one] : [list $one $two] }]
      set sized [eco_try_sizes $inst [lsearch -all -inline -not -exact $sizes ""]]
      if { $sized ne "" } {
        puts "eco: $pin over the limit: [$inst getName] from $master to $sized"
        continue
      }
      if { !$repeater || $one ne "" || [$net getWire] eq "NULL" } {
        puts "eco: $pin over the limit, driven by [$inst getName] ($master): left"
        continue
      }
      # A branch of the tree is not delayed by a buffer of its own: its far
      # SRAM isolating buffers get copies of the driver instead
      if { [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 2 } {
        if { [eco_copy_driver $net] == 0 } {
          puts "eco: $pin over the limit, on a branch of the tree driven by [$inst getName] ($master): left"
        }
        continue
      }
      set buffer [expr { [$net getSigType] eq "CLOCK" ? $::env(ROUTE_ECO_CLOCK_BUFFER)
                         : $::env(ROUTE_ECO_DETOUR_BUFFER) }]
      set loads [eco_loads $net]
      if { [llength $loads] == 1 } {
        lassign [eco_route_middle $net] x y
      } else {
        lassign [eco_halfway $net] x y
      }
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco_${stem}_$index -net_name eco_${stem}_net_$index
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
    eco_extract $rules $work/$stem
    eco_report_timing "slews mended ($stem), extracted"
  }
}
