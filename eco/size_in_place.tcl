# Setup repair by sizing up cells only where the larger cell fits at the same
# origin, in space that the fillers left, so that no frozen cell moves

# Occupied spans of each row, keyed by the row's y
proc eco_row_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $spans
}

proc eco_row_ends {} {
  set ends [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set ends [$box yMin] [$box xMax]
  }
  return $ends
}

# Row segments of each row height, keyed by the rows' y
proc eco_row_segments {} {
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $segments
}

proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Next larger drive of the same cell that the updated kit allows
proc eco_larger_master {master dont_use} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]} {
      continue
    }
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned} {
      continue
    }
    if {$other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc eco_fits {inst width spans ends} {
  set box [$inst getBBox]
  set y [$box yMin]
  set left [$box xMin]
  set right [expr {$left + $width}]
  # buffers that the repair has just added are not on a row until legalized
  if {![dict exists $ends $y] || ![dict exists $spans $y]} {
    return 0
  }
  if {$right > [dict get $ends $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    lassign $span x0 x1 name
    if {$name ne [$inst getName] && $x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

# How far the cell must move left to take a larger width with its right
# edge kept, or 0 where that does not fit in its row segment
proc eco_fits_left {inst width spans segments} {
  set box [$inst getBBox]
  set y [$box yMin]
  set right [$box xMax]
  set left [expr {$right - $width}]
  if {![dict exists $segments $y] || ![dict exists $spans $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    if {$left >= $x0 && $right <= $x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $spans $y] {
    lassign $span x0 x1 name
    if {$name ne [$inst getName] && $x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return [expr {$width - ([$box xMax] - [$box xMin])}]
}

# Cells driving the data path of a path end, from the endpoint back to the
# output of the launching register
proc eco_path_cells {path_end} {
  set start_inst [[get_property $path_end startpoint] instance]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      break
    }
    if {$inst eq $start_inst} {
      break
    }
    lappend cells $inst
  }
  return $cells
}

# With grow_left 1 a cell that has no room on its right may grow to the
# left instead, where the row has room there
proc eco_size_in_place {margin dont_use {rounds 3} {grow_left 0}} {
  set db [ord::get_db]
  set spans [eco_row_spans]
  set ends [eco_row_ends]
  set segments [eco_row_segments]
  set sized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried 0
    set kept 0
    set ends_done [dict create]
    set work {}
    # Path ends go stale with the first change, so the cells come first
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $ends_done $endpoint]} {
        dict set ends_done $endpoint 1
        lappend work $endpoint [lmap cell [eco_path_cells $path_end] {get_full_name $cell}]
      }
    }
    foreach {endpoint names} $work {
      # A path to an output port ends on no cell's pin, and its slack is
      # the port's own budget
      set endpin [get_pins -quiet [eco_escape $endpoint]]
      if {$endpin eq ""} {
        continue
      }
      foreach name $names {
        set cell [get_cells -quiet [eco_escape $name]]
        if {$cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        set larger [eco_larger_master $master $dont_use]
        if {$larger eq ""} {
          continue
        }
        set width [[$db findMaster $larger] getWidth]
        set shift 0
        if {![eco_fits $inst $width $spans $ends]} {
          if {$grow_left} {
            set shift [eco_fits_left $inst $width $spans $segments]
          }
          if {$shift == 0} {
            continue
          }
        }
        incr tried
        set before_setup [sta::worst_slack -max]
        set before_hold [sta::worst_slack -min]
        set before_end [get_property $endpin slack_max]
        lassign [$inst getLocation] origin_x origin_y
        replace_cell $cell [get_lib_cells $larger]
        if {$shift != 0} {
          $inst setLocation [expr {$origin_x - $shift}] $origin_y
        }
        set after_end [get_property $endpin slack_max]
        # kept for a gain of 1 ps at its endpoint, with no loss elsewhere
        # and no new hold miss, which the hold repair would pay for
        if {$after_end > $before_end + 0.001 && [sta::worst_slack -max] >= $before_setup
            && [sta::worst_slack -min] >= min($before_hold, 0.0)} {
          incr kept
          lappend sized $name
          set box [$inst getBBox]
          set y [$box yMin]
          set row {}
          foreach span [dict get $spans $y] {
            if {[lindex $span 2] eq $name} {
              set span [list [$box xMin] [$box xMax] $name]
            }
            lappend row $span
          }
          dict set spans $y $row
        } else {
          replace_cell $cell [get_lib_cells $master]
          if {$shift != 0} {
            $inst setLocation $origin_x $origin_y
          }
        }
      }
    }
    puts "eco: sizing round $round, [dict size $ends_done] endpoints, $kept of $tried cells sized up"
    if {$kept == 0} {
      break
    }
  }
  return [lsort -unique $sized]
}
