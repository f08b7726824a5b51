# Cells added after the floorplan join the placement region they stand in
#
# Clock and repair buffers belong to no group, so legalization would push
# those placed inside a region out of it, away from the lanes they drive.
# Before every legalization each such cell joins the group of the region it
# stands in.
proc ::join_regions { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if { $group == "" } {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] getType] != "CORE"
         || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Placement regions: $joined new cells joined the region they stand in"
}

if { [[ord::get_db_block] getRegions] != {} && [info commands ::region_detailed_placement] == "" } {
  rename ::detailed_placement ::region_detailed_placement
  proc ::detailed_placement { args } {
    ::join_regions
    ::region_detailed_placement {*}$args
  }
}
