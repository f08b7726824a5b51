# Taps, with rows cut back to the macro halos
lassign $::env(FLOORPLAN_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Rows under a hard placement blockage hold no cells, so they need no taps,
# and detailed placement refuses fixed cells there
proc under_hard_blockage { x0 y0 x1 y1 } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set keepout [$blockage getBBox]
    if { $x0 < [$keepout xMax] && [$keepout xMin] < $x1
         && $y0 < [$keepout yMax] && [$keepout yMin] < $y1 } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TAP_CELL_NAME) } {
    continue
  }
  set box [$inst getBBox]
  if { [under_hard_blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed taps under placement blockages"

# Rows that lie wholly under a hard blockage (the edge channels) are taken
# out as well, because a row there would stand without taps.
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set keepout [$blockage getBBox]
    if { [$keepout xMin] <= [$box xMin] && [$box xMax] <= [$keepout xMax]
         && [$keepout yMin] <= [$box yMin] && [$box yMax] <= [$keepout yMax] } {
      odb::dbRow_destroy $row
      incr rows_removed
      break
    }
  }
}
puts "Removed $rows_removed rows under placement blockages"

# Taps alternate between rows, so where a row is cut at a halo its last tap
# can lie up to 19 um from the cut, and the row above or below does not count
# towards the tap distance. Each row end without a tap within 14 um gets one.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr { round(14.0 * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    lassign [$inst getLocation] x y
    lappend taps_in_row($y) $x
  }
}
set ends_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps [expr { [info exists taps_in_row($y)] ? $taps_in_row($y) : {} }]
  foreach x [list [$box xMin] [expr { [$box xMax] - $tap_width }]] {
    set covered 0
    foreach tap $taps {
      if { abs($tap - $x) <= $reach } {
        set covered 1
        break
      }
    }
    if { $covered || [under_hard_blockage $x $y [expr { $x + $tap_width }] [$box yMax]] } {
      continue
    }
    set inst [odb::dbInst_create $block $tap_master "TAP_END_[$row getName]_$x"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taps_in_row($y) $x
    incr ends_added
  }
}
puts "Added $ends_added taps at row ends"
