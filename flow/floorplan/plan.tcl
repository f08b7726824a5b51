# Floorplan of bullace_acq, derived from the netlist

set ::plan_macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan_macro_width 683.1
set ::plan_macro_height 416.54
lassign $::env(FLOORPLAN_HALO) ::plan_halo_x ::plan_halo_y

# Instance name without escapes, with dots between levels
proc plain_name { inst } {
  return [string map {"\\" "" "/" "."} [$inst getName]]
}

# Unit, lane, broadcast row or ring tile that a named cell belongs to.
# Array entry j, ring position j and the pointer bit j share tile j / 64,
# with the tree group that takes their taps.
proc unit_of { name } {
  if { [regexp {^g_lane\[(\d+)\]\.} $name -> lane] } {
    return "lane$lane"
  }
  if { [regexp {^g_row\[(\d+)\]\.} $name -> row] } {
    return "row$row"
  }
  if { [regexp {^g_channel\[(\d+)\]\.} $name -> row] } {
    return "stage$row"
  }
  if { [regexp {^u_presum\.g_entry\[(\d+)\]\.} $name -> entry]
       || [regexp {^u_presum\.pointer\[(\d+)\]} $name -> entry]
       || [regexp {^u_ring\.g_position\[(\d+)\]\.} $name -> entry] } {
    return "tile[expr { $entry / 64 }]"
  }
  if { [regexp {^u_presum\.g_group\[(\d+)\]\.} $name -> group] } {
    return "tile[expr { $group / 16 }]"
  }
  if { [regexp {^u_tree\.g_group\[(\d+)\]\.} $name -> group] } {
    return "tile$group"
  }
  if { [regexp {^(u_[a-z_]+)[\.\[]} $name -> unit] } {
    return $unit
  }
  return ""
}

# SRAM rows from the south, from FLOORPLAN_SRAM_ROWS. Each word is
# NAME:ORIENT:PLACE:LANES, lanes west to east and separated by commas.
proc sram_rows { } {
  set rows {}
  foreach word $::env(FLOORPLAN_SRAM_ROWS) {
    lassign [split $word :] name orient place lanes
    if { $orient ni {R0 MX} || $place ni {centre west east} || $lanes == "" } {
      utl::error FLW 704 "Cannot read SRAM row '$word' of FLOORPLAN_SRAM_ROWS."
    }
    lappend rows [dict create name $name orient $orient place $place lanes [split $lanes ,]]
  }
  return $rows
}

# Channels from the south: south, c1, c2 ... between the rows, north
proc channel_names { } {
  set names south
  set count [llength [sram_rows]]
  for { set index 1 } { $index < $count } { incr index } {
    lappend names c$index
  }
  lappend names north
  return $names
}

# A row in R0 has its read edge (dout1, clk1) on top, so its lanes sit in
# the channel above it. Flipped (MX), they sit in the channel below.
proc read_channel { row_index } {
  set row [lindex [sram_rows] $row_index]
  set offset [expr { [dict get $row orient] == "R0" ? 1 : 0 }]
  return [lindex [channel_names] [expr { $row_index + $offset }]]
}

proc row_of_lane { lane } {
  set index 0
  foreach row [sram_rows] {
    if { $lane in [dict get $row lanes] } {
      return $index
    }
    incr index
  }
  utl::error FLW 705 "Lane $lane is in no row of FLOORPLAN_SRAM_ROWS."
}

# Broadcast copy j feeds the lanes of SRAM row j, which is how the RTL
# groups them, and compare stage j takes their results. Everything else
# goes to c1.
proc channel_of { unit } {
  if { [regexp {^lane(\d+)$} $unit -> lane] } {
    return [read_channel [row_of_lane $lane]]
  }
  if { [regexp {^(row|stage)(\d+)$} $unit -> - row] } {
    return [read_channel [expr { min($row, [llength [sram_rows]] - 1) }]]
  }
  return c1
}

# Standard cells by unit. Synthesis names registers and gates after their
# unit but not the logic between them, so a logic cell joins the unit of the
# nearest named cell in its fan-out, or failing that in its fan-in.
proc cells_by_unit { } {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set unit [unit_of [plain_name $inst]]
    if { $unit != "" } {
      set owner($inst) $unit
      lappend queue $inst
    }
  }
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver($net) [$iterm getInst]
        break
      }
    }
  }

  for { set head 0 } { $head < [llength $queue] } { incr head } {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || ![info exists driver($net)] } {
        continue
      }
      set source $driver($net)
      if { ![info exists owner($source)] && [[$source getMaster] getType] == "CORE" } {
        set owner($source) $owner($inst)
        lappend queue $source
      }
    }
  }

  set queue [array names owner]
  for { set head 0 } { $head < [llength $queue] } { incr head } {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isOutputSignal] } {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if { ![info exists owner($sink)] && [[$sink getMaster] getType] == "CORE" } {
          set owner($sink) $owner($inst)
          lappend queue $sink
        }
      }
    }
  }

  set units [dict create]
  foreach inst [$block getInsts] {
    if { [info exists owner($inst)] } {
      dict lappend units $owner($inst) $inst
    } elseif { [[$inst getMaster] getType] == "CORE" } {
      dict lappend units top $inst
    }
  }
  return $units
}

# Scan flops are swapped in after the floorplan, so the outline is sized
# with each flop's scan twin.
proc scan_twin { master_name } {
  if { [regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $master_name -> lib cell] } {
    set twin [[ord::get_db] findMaster "${lib}s$cell"]
    if { $twin != "NULL" } {
      return $twin
    }
  }
  return NULL
}

proc unit_areas { units } {
  set areas [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {unit insts} $units {
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set twin [scan_twin [$master getName]]
      if { $twin != "NULL" } {
        set master $twin
      }
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
    dict set areas $unit $area
  }
  return $areas
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# Width of a row of SRAMs with the gaps between them
proc row_span { row } {
  set count [llength [dict get $row lanes]]
  return [expr { $count * $::plan_macro_width + ($count - 1) * 2 * $::plan_halo_x }]
}

# West edge of a row's first macro, counted from the core's west edge. A
# centred row moves flush west when the rows beside it would be under 14 um,
# which get no taps. An east row stands flush with the east edge.
proc row_offset { row core_width } {
  set span [row_span $row]
  switch [dict get $row place] {
    west { return 0.0 }
    east { return [expr { floor(($core_width - $span) / 0.46) * 0.46 }] }
  }
  set side [expr { ($core_width - $span) / 2.0 }]
  if { $side - $::plan_halo_x >= 14 } {
    return [expr { floor($side / 0.46) * 0.46 }]
  }
  return 0.0
}

# Placeable width left beside a row, with strips under 14 um counted as blocked
proc row_free_width { row core_width } {
  set x0 [row_offset $row $core_width]
  set x1 [expr { $x0 + [row_span $row] }]
  set free 0.0
  foreach strip [list [expr { $x0 - $::plan_halo_x }] \
                   [expr { $core_width - $x1 - $::plan_halo_x }]] {
    if { $strip >= 14 } {
      set free [expr { $free + $strip }]
    }
  }
  return $free
}

proc band_height { } {
  return [expr { $::plan_macro_height + 2 * $::plan_halo_y }]
}

# Area outside the macros and their halos, for a core of the given size
proc free_area { core_width core_height } {
  set blocked 0.0
  foreach row [sram_rows] {
    set blocked [expr { $blocked + ($core_width - [row_free_width $row $core_width]) * [band_height] }]
  }
  return [expr { $core_width * $core_height - $blocked }]
}

# Top edge of a macro 0.8 um above a multiple of 6.9 um, where the router
# reached the pins without overflow
proc snap_top { top } {
  return [expr { round(($top - 0.8) / 6.9) * 6.9 + 0.8 }]
}

# Outline, channels, macro places and pin spans, as a dict in microns
proc make_plan { } {
  set utilization $::env(FLOORPLAN_UTILIZATION)
  set aspect $::env(FLOORPLAN_ASPECT)
  lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
  set rows [sram_rows]
  set bands [expr { [llength $rows] * [band_height] }]

  set areas [unit_areas [cells_by_unit]]
  set channel_area [dict create]
  foreach channel [channel_names] {
    dict set channel_area $channel 0.0
  }
  dict for {unit area} $areas {
    dict set channel_area [channel_of $unit] \
      [expr { [dict get $channel_area [channel_of $unit]] + $area }]
  }
  set cell_area 0.0
  dict for {channel area} $channel_area {
    set cell_area [expr { $cell_area + $area }]
  }

  # die height for the target utilization at the given aspect ratio
  set low [expr { $bands + 2 * $margin_y }]
  set high 6000.0
  for { set step 0 } { $step < 60 } { incr step } {
    set die_height [expr { ($low + $high) / 2 }]
    set core_width [expr { $aspect * $die_height - 2 * $margin_x }]
    set core_height [expr { $die_height - 2 * $margin_y }]
    if { $cell_area / [free_area $core_width $core_height] > $utilization } {
      set low $die_height
    } else {
      set high $die_height
    }
  }
  set core_width [snap [expr { $aspect * $high - 2 * $margin_x }] 0.46]
  set core_height [snap [expr { $high - 2 * $margin_y }] 2.72]
  set core [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
              [expr { $margin_y + $core_height }]]
  set die [list 0 0 [expr { $core_width + 2 * $margin_x }] \
             [expr { $core_height + 2 * $margin_y }]]

  # The south and north channels get the share of the free area that their
  # contents take, but no less than each of their lanes needs to reach the
  # target utilization across its own SRAM and halos. C1 and the free parts
  # of the row bands beside the SRAMs take the rest.
  set free [free_area $core_width $core_height]
  foreach channel [channel_names] {
    set height($channel) [expr { $free * [dict get $channel_area $channel] / $cell_area / $core_width }]
  }
  set lane_width [expr { $::plan_macro_width + 2 * $::plan_halo_x }]
  dict for {unit area} $areas {
    if { [regexp {^lane\d+$} $unit] } {
      set channel [channel_of $unit]
      set height($channel) [expr { max($height($channel), $area / $utilization / $lane_width) }]
    }
  }
  foreach channel {south north} {
    set height($channel) [expr { max($height($channel), $::env(FLOORPLAN_EDGE_CHANNEL)) }]
  }

  # Lanes held in strips of FLOORPLAN_LANE_DEPTH need that much channel
  if { [info exists ::env(FLOORPLAN_LANE_DEPTH)] && $::env(FLOORPLAN_LANE_DEPTH) != "" } {
    dict for {unit area} $areas {
      if { [regexp {^lane\d+$} $unit] } {
        set channel [channel_of $unit]
        set height($channel) [expr { max($height($channel), $::env(FLOORPLAN_LANE_DEPTH)) }]
      }
    }
  }

  # Rows on the 6.9 um grid. The first row stands on the south channel, the
  # others hang from the north edge with their channels between them, so
  # that C1 takes the rest.
  set core_top [lindex $core 3]
  set count [llength $rows]
  set top [snap_top [expr { $core_top - $height(north) - $::plan_halo_y }]]
  if { $top > $core_top - $::plan_halo_y } {
    set top [expr { $top - 6.9 }]
  }
  for { set index [expr { $count - 1 }] } { $index > 0 } { incr index -1 } {
    set row_top($index) $top
    set below [lindex [channel_names] $index]
    set limit [expr { $top - $::plan_macro_height - 2 * $::plan_halo_y - $height($below) }]
    set top [snap_top $limit]
    if { $top > $limit } {
      set top [expr { $top - 6.9 }]
    }
  }
  set row_top(0) [snap_top [expr { $margin_y + $height(south) + $::plan_halo_y + $::plan_macro_height }]]
  set row_y {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend row_y [expr { $row_top($index) - $::plan_macro_height }]
  }

  set macros {}
  foreach row $rows y $row_y {
    set x [expr { $margin_x + [row_offset $row $core_width] }]
    foreach lane [dict get $row lanes] {
      lappend macros [list $lane [format %.3f $x] [format %.3f $y] [dict get $row orient]]
      set x [expr { $x + $::plan_macro_width + 2 * $::plan_halo_x }]
    }
  }

  set bottom $margin_y
  set channels [dict create]
  foreach channel [channel_names] y [concat $row_y [list {}]] {
    if { $y == "" } {
      set top $core_top
    } else {
      set top [expr { $y - $::plan_halo_y }]
    }
    dict set channels $channel [list [format %.3f $bottom] [format %.3f $top]]
    if { $y != "" } {
      set bottom [expr { $y + $::plan_macro_height + $::plan_halo_y }]
    }
  }

  return [dict create die $die core $core macros $macros channels $channels \
            areas $areas channel_area $channel_area cell_area $cell_area]
}

# The plan is kept in the database, so later steps see the same numbers
proc save_plan { plan } {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block bullace_plan]
  if { $property != "NULL" } {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block bullace_plan $plan
}

proc load_plan { } {
  set property [odb::dbStringProperty_find [ord::get_db_block] bullace_plan]
  if { $property == "NULL" } {
    utl::error FLW 701 "The floorplan has no plan; run the floorplan step again."
  }
  return [$property getValue]
}
