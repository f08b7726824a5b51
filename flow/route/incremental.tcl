# Incremental changes on a routed block: snapshot, locked legalisation, rerouting

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Every cell's master and place, and every signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

# Cells added, resized or moved since the snapshot, as a dict of name to kind
proc eco_changed_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
      dict set changed $name added
      continue
    }
    set before [dict get $cells $name]
    if {[lindex $before 0] ne $master} {
      dict set changed $name resized
    } elseif {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Every cell of the snapshot that kept its master is locked, so that
# legalisation and routing move only new and resized cells
proc eco_lock {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked"
  return $locked
}

proc eco_release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of nets whose pins changed or moved are destroyed, so the router
# takes them anew from their new guides
proc eco_destroy_touched_wires {snapshot} {
  set nets [dict get $snapshot nets]
  set changed [eco_changed_cells $snapshot]
  set destroyed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [eco_net_pins $net] ne [dict get $nets $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend destroyed $name
    }
  }
  puts "eco: wires of [llength $destroyed] nets destroyed"
  return $destroyed
}

# Parasitics of the routed wires at each corner, by its own rules
proc eco_extract {rules_by_corner folder} {
  file mkdir $folder
  dict for {corner rules} $rules_by_corner {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
}

proc eco_report_timing {title} {
  puts "eco: $title"
  puts "  setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] failing [sta::endpoint_violation_count max]"
  puts "  hold  wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]] failing [sta::endpoint_violation_count min]"
  puts "  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
}

# Detailed route of what the incremental global route left open. The router
# can stop on pins it finds no way into (DRT-0073, each named in a DRT-0074
# warning), which the caller's command mends cell by cell within a new
# incremental global route, or on a net that was never touched (DRT-1231),
# whose wires then go too. The error itself names neither, so the route's
# output is kept and read.
proc eco_route {drc_report access_fix {rounds 5}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::eco_route_output ""
    if {![catch {tee -variable ::eco_route_output [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      return
    }
    puts "eco: detailed route stopped: $message"
    set output $::eco_route_output

    set cells [dict create]
    foreach {match cell} [regexp -all -inline {No access point for ([^ ]+)/[^/ ]+ } $output] {
      dict set cells $cell 1
    }
    set nets [dict create]
    foreach {match name} [regexp -all -inline {DRT-1231[^\n]* net ([^ ,;]+)} $output] {
      dict set nets $name 1
    }

    set mended 0
    if {[dict size $cells]} {
      global_route -start_incremental
      foreach cell [dict keys $cells] {
        incr mended [$access_fix $cell]
      }
      global_route -end_incremental
    }
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr mended
      }
    }
    if {$mended == 0} {
      error "detailed route stopped with nothing to mend: $message"
    }
  }
  error "detailed route did not finish in $rounds rounds"
}

# Antennas of rerouted long nets: repair and route again until none is left
proc eco_antennas {diode drc_report access_fix {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [check_antennas]
    puts "eco: antenna check round $round: $count nets"
    if {$count == 0} {
      return 0
    }
    repair_antennas $diode -ratio_margin 30
    eco_route $drc_report $access_fix
  }
  return [check_antennas]
}

# A pin the router cannot reach frees its cell to move once
proc free_cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED" } {
    return 0
  }
  $inst setPlacementStatus PLACED
  detailed_placement
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return 1
}
