# Taps, with rows cut back to the macro halos
lassign $::env(FLOORPLAN_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Rows under a hard placement blockage hold no cells, so they need no taps,
# and detailed placement refuses fixed cells there
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TAP_CELL_NAME) } {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set keepout [$blockage getBBox]
    if { [$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
         && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax] } {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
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
