# SRAM rows, keep-outs and placement regions
source $::env(FLOW_SOURCE)/floorplan/plan.tcl

set block [ord::get_db_block]
set plan [load_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set halo_x $::plan_halo_x
set halo_y $::plan_halo_y
set macro_width $::plan_macro_width
set macro_height $::plan_macro_height

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc add_region { name box members } {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  if { $members == {} } {
    puts "Region $name has no cells and is left out"
    return
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %-10s %8.2f %8.2f %8.2f %8.2f  %6d cells" $name $x0 $y0 $x1 $y1 \
    [llength $members]]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::plan_macro_master } {
    set sram([unit_of [plain_name $inst]]) $inst
  }
}
set placed_lanes {}
foreach macro [dict get $plan macros] {
  set lane [lindex $macro 0]
  if { ![info exists sram(lane$lane)] } {
    utl::error FLW 703 "No SRAM instance for lane $lane."
  }
  lappend placed_lanes lane$lane
}
foreach unit [array names sram] {
  if { $unit ni $placed_lanes } {
    utl::error FLW 706 "SRAM of $unit is in no row of FLOORPLAN_SRAM_ROWS."
  }
}

# Macros, each with a hard placement blockage over itself and its halo.
# Neighbours are 60 um apart, so the gaps carry routing only.
foreach macro [dict get $plan macros] {
  lassign $macro lane x y orient
  set inst $sram(lane$lane)
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set macro_box($lane) [list $x $y [expr { $x + $macro_width }] [expr { $y + $macro_height }]]

  set x0 [expr { max($x - $halo_x, $core_x0) }]
  set y0 [expr { max($y - $halo_y, $core_y0) }]
  set x1 [expr { min($x + $macro_width + $halo_x, $core_x1) }]
  set y1 [expr { min($y + $macro_height + $halo_y, $core_y1) }]
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Edge channels that hold no lanes carry only the wires to the write edges.
# Cells placed there drag logic that the read port shares away from the
# read edge, so they get a hard placement blockage. Where row N's free band
# meets the north channel the blockage starts on a row edge: a row it
# covered in part lost every tap but kept room for cells, and the cells in
# the row below were then 25 um from a tap on that side. The south channel
# meets only row S's halo, so its edge stays.
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0 }]
foreach channel {south north} {
  if { [dict get $plan channel_area $channel] == 0 } {
    lassign [dict get $plan channels $channel] y0 y1
    if { $y0 > $core_y0 } {
      set y0 [expr { $core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height }]
    }
    odb::dbBlockage_create $block [to_dbu $core_x0] [to_dbu $y0] [to_dbu $core_x1] [to_dbu $y1]
  }
}

# Soft blockages where the gaps between SRAMs open into a channel, so
# that the placer leaves room for the wires that leave them
set mouth $::env(FLOORPLAN_GAP_MOUTH)
if { $mouth > 0 } {
  foreach row [sram_rows] {
    foreach lane [lrange [dict get $row lanes] 0 end-1] {
      lassign $macro_box($lane) - y0 x1 y1
      foreach y [list [expr { $y0 - $halo_y - $mouth }] [expr { $y1 + $halo_y }]] {
        set blockage [odb::dbBlockage_create $block [to_dbu [expr { $x1 - $halo_x }]] \
          [to_dbu [expr { max($y, $core_y0) }]] [to_dbu [expr { $x1 + 3 * $halo_x }]] \
          [to_dbu [expr { min($y + $mouth, $core_y1) }]]]
        $blockage setSoft
      }
    }
  }
}

# Room beside each row of SRAMs. A strip of rows narrower than
# FLOORPLAN_POCKET is a dead end whose wires can only leave along it, so the
# placer keeps cells out of it. A wider band opens into the read channel at
# the row's end, and every wire between the band and the rest of the channel
# turns round that corner, so the mouth gets a soft blockage as well.
#
# Along the whole read edge a strip of FLOORPLAN_READ_STRIP um stays free
# too. The read pins escape into it, and the wires that run along the row
# from the band's mouth use it instead of the rows of the lanes' logic.
set pocket $::env(FLOORPLAN_POCKET)
lassign $::env(FLOORPLAN_BAND_MOUTH) mouth_half mouth_depth
set strip $::env(FLOORPLAN_READ_STRIP)
foreach row [sram_rows] {
  set lanes [dict get $row lanes]
  lassign $macro_box([lindex $lanes 0]) row_x0 row_y0
  lassign $macro_box([lindex $lanes end]) - - row_x1 row_y1
  set band_y0 [expr { max($row_y0 - $halo_y, $core_y0) }]
  set band_y1 [expr { min($row_y1 + $halo_y, $core_y1) }]
  set reads_up [expr { [dict get $row orient] == "R0" }]

  set boxes {}
  foreach {edge side_x0 side_x1} [list \
      $row_x0 $core_x0 [expr { $row_x0 - $halo_x }] \
      $row_x1 [expr { $row_x1 + $halo_x }] $core_x1] {
    if { $side_x1 - $side_x0 <= 0 } {
      continue
    }
    if { $side_x1 - $side_x0 < $pocket } {
      lappend boxes [list $side_x0 $band_y0 $side_x1 $band_y1]
    } elseif { $reads_up } {
      lappend boxes [list [expr { $edge - $mouth_half }] $band_y1 \
        [expr { $edge + $mouth_half }] [expr { $band_y1 + $mouth_depth }]]
    } else {
      lappend boxes [list [expr { $edge - $mouth_half }] [expr { $band_y0 - $mouth_depth }] \
        [expr { $edge + $mouth_half }] $band_y0]
    }
  }
  set strip_x0 [expr { $row_x0 - $halo_x }]
  set strip_x1 [expr { $row_x1 + $halo_x }]
  if { $reads_up } {
    lappend boxes [list $strip_x0 $band_y1 $strip_x1 [expr { $band_y1 + $strip }]]
  } else {
    lappend boxes [list $strip_x0 [expr { $band_y0 - $strip }] $strip_x1 $band_y0]
  }

  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [to_dbu [expr { max($x0, $core_x0) }]] \
      [to_dbu [expr { max($y0, $core_y0) }]] [to_dbu [expr { min($x1, $core_x1) }]] \
      [to_dbu [expr { min($y1, $core_y1) }]]]
    $blockage setSoft
    puts [format "Soft blockage beside row %s: %.2f %.2f %.2f %.2f" [dict get $row name] \
      $x0 $y0 $x1 $y1]
  }
}

set kinds $::env(FLOORPLAN_REGIONS)
set members [dict create]
if { $kinds != "none" } {
  set members [cells_by_unit]
}
proc members_of { units } {
  upvar members members
  set list {}
  foreach unit $units {
    if { [dict exists $members $unit] } {
      lappend list {*}[dict get $members $unit]
    }
  }
  return $list
}

# Each channel holds the units that it was sized for. With "outer" only the
# channels beyond C1 hold theirs, so that the far lanes stay against their
# read edges while C1 is left to the placer.
if { "channels" in $kinds || "outer" in $kinds } {
  set channel_members [dict create]
  dict for {unit insts} $members {
    dict lappend channel_members [channel_of $unit] {*}$insts
  }
  dict for {channel span} [dict get $plan channels] {
    if { "channels" ni $kinds && $channel == "c1" } {
      continue
    }
    if { [dict exists $channel_members $channel] } {
      add_region $channel [list $core_x0 [lindex $span 0] $core_x1 [lindex $span 1]] \
        [dict get $channel_members $channel]
    }
  }
}

# Each lane against the read edge of its SRAM, across the macro and its
# halos and the whole depth of the channel it reads into, or only
# FLOORPLAN_LANE_REACH of it from the read edge (FLOORPLAN_LANE_DEPTH where
# that is not set). A row's outer lanes reach the core edge on the sides
# where the row stands against it, so the free west part of an east row
# stays open to other logic. The row's broadcast copy and compare stage
# join the lane nearest the middle of the core. FLOORPLAN_LANE_LIST, where
# set, names the lanes that get a region; the others stay free.
set depth 0
foreach name {FLOORPLAN_LANE_REACH FLOORPLAN_LANE_DEPTH} {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    set depth $::env($name)
    break
  }
}
set core_middle [expr { ($core_x0 + $core_x1) / 2 }]
set row_index 0
foreach row [sram_rows] {
  set lanes [dict get $row lanes]
  set place [dict get $row place]
  lassign [dict get $plan channels [read_channel $row_index]] y0 y1
  set helpers [list row$row_index stage$row_index]
  incr row_index
  if { "lanes" ni $kinds || ([info exists ::env(FLOORPLAN_LANE_ROWS)]
                              && [dict get $row name] ni $::env(FLOORPLAN_LANE_ROWS)) } {
    continue
  }
  if { $depth > 0 } {
    if { [dict get $row orient] == "R0" } {
      set y1 [expr { min($y0 + $depth, $y1) }]
    } else {
      set y0 [expr { max($y1 - $depth, $y0) }]
    }
  }
  set middle_lane [lindex $lanes 0]
  foreach lane $lanes {
    lassign $macro_box($lane) x0 - x1
    lassign $macro_box($middle_lane) m0 - m1
    if { abs(($x0 + $x1) / 2 - $core_middle) < abs(($m0 + $m1) / 2 - $core_middle) } {
      set middle_lane $lane
    }
  }
  foreach lane $lanes {
    if { [info exists ::env(FLOORPLAN_LANE_LIST)] && $::env(FLOORPLAN_LANE_LIST) != ""
         && $lane ni $::env(FLOORPLAN_LANE_LIST) } {
      continue
    }
    lassign $macro_box($lane) x0 - x1
    set x0 [expr { max($x0 - $halo_x, $core_x0) }]
    set x1 [expr { min($x1 + $halo_x, $core_x1) }]
    if { $lane == [lindex $lanes 0] && $place != "east" } {
      set x0 $core_x0
    }
    if { $lane == [lindex $lanes end] && $place != "west" } {
      set x1 $core_x1
    }
    set units lane$lane
    if { $lane == $middle_lane } {
      lappend units {*}$helpers
    }
    add_region lane$lane [list $x0 $y0 $x1 $y1] [members_of $units]
  }
}

# Units held at the north-west corner, under the AHB pins, such as the
# fabric reset's synchronizer, which must be reached from rst_fabric_n
# within the port's budget. FLOORPLAN_FABRIC_BOX gives the box's width and
# depth from the corner, in um, and FLOORPLAN_FABRIC_UNITS the units that
# it holds.
if { "fabric" in $kinds } {
  lassign $::env(FLOORPLAN_FABRIC_BOX) box_width box_depth
  set north_bottom [lindex [dict get $plan channels north] 0]
  add_region fabric [list $core_x0 [expr { $north_bottom - $box_depth }] \
    [expr { $core_x0 + $box_width }] $north_bottom] [members_of $::env(FLOORPLAN_FABRIC_UNITS)]
}

# Channel C1 holds the array and the ring in eight tiles, each with the
# tree group that takes its taps. Tiles 0 to 3 run east along the bottom and
# 4 to 7 back west along the top, so the ring closes at the west end, by the
# input stage and the front-end pins. Widths follow the contents, and the
# rest of C1 east of the tiles is left to the placer. The control unit
# drives every entry and ring position in the same cycle, so it is held to
# no region and settles beside the tiles.
lassign [dict get $plan channels c1] c1_bottom c1_top
set c1_height [expr { $c1_top - $c1_bottom }]
set areas [dict get $plan areas]
proc area_of { unit } {
  upvar areas areas
  if { [dict exists $areas $unit] } {
    return [dict get $areas $unit]
  }
  return 0.0
}
set scale [expr { ($core_x1 - $core_x0) / [dict get $plan channel_area c1] }]

set x [expr { $core_x0 + $scale * [area_of u_input] }]
for { set column 0 } { $column < 4 && "tiles" in $kinds } { incr column } {
  set lower [area_of tile$column]
  set upper [area_of tile[expr { 7 - $column }]]
  set x_next [expr { $x + $scale * ($lower + $upper) }]
  set y_split [expr { $c1_bottom + $c1_height * $lower / max($lower + $upper, 1.0) }]
  add_region tile$column [list $x $c1_bottom $x_next $y_split] [members_of tile$column]
  add_region tile[expr { 7 - $column }] [list $x $y_split $x_next $c1_top] \
    [members_of tile[expr { 7 - $column }]]
  set x $x_next
}

source $::env(FLOW_SOURCE)/floorplan/net_weights.tcl
