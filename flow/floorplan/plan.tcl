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

proc channel_of { unit } {
  if { [regexp {^lane(\d+)$} $unit -> lane] } {
    return [expr { $lane < 4 ? "south" : "c2" }]
  }
  if { [regexp {^row(\d+)$} $unit -> row] } {
    return [expr { $row == 0 ? "south" : "c2" }]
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

# Width of a row of SRAMs and the gaps between them
proc row_span { } {
  return [expr { 4 * $::plan_macro_width + 6 * $::plan_halo_x }]
}

# A row is centred unless the rows beside it would be under 14 um, which
# get no taps. It then sits flush with the west edge of the core.
proc row_is_centred { core_width } {
  return [expr { ($core_width - [row_span]) / 2.0 - $::plan_halo_x >= 14 }]
}

# Area outside the macros and their halos, for a core of the given size
proc free_area { core_width core_height } {
  if { [row_is_centred $core_width] } {
    set blocked [expr { [row_span] + 2 * $::plan_halo_x }]
  } else {
    set blocked [expr { [row_span] + $::plan_halo_x }]
    if { $core_width - $blocked < 14 } {
      set blocked $core_width
    }
  }
  set rows [expr { 3 * ($::plan_macro_height + 2 * $::plan_halo_y) }]
  return [expr { $core_width * $core_height - $blocked * $rows }]
}

# Outline, channels, macro places and pin spans, as a dict in microns
proc make_plan { } {
  set utilization $::env(FLOORPLAN_UTILIZATION)
  set aspect $::env(FLOORPLAN_ASPECT)
  set north $::env(FLOORPLAN_NORTH_CHANNEL)
  set margin_x 10.12
  set margin_y 10.88
  set rows [expr { 3 * ($::plan_macro_height + 2 * $::plan_halo_y) }]

  set areas [unit_areas [cells_by_unit]]
  set channel_area [dict create south 0 c1 0 c2 0]
  dict for {unit area} $areas {
    dict set channel_area [channel_of $unit] \
      [expr { [dict get $channel_area [channel_of $unit]] + $area }]
  }
  set cell_area [expr { [dict get $channel_area south] + [dict get $channel_area c1] \
                        + [dict get $channel_area c2] }]

  # die height for the target utilization at the given aspect ratio
  set low [expr { $rows + $north + 2 * $margin_y }]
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

  # channel heights in proportion to their contents
  set free_height [expr { $core_height - $rows - $north }]
  foreach channel {south c1 c2} {
    set height($channel) [expr { $free_height * [dict get $channel_area $channel] / $cell_area }]
  }

  # Rows S, M and N. Each macro's top edge sits 0.8 um above a multiple of
  # 6.9 um, which is where the router reached the pins without overflow.
  set height(north) 0
  set y [expr { $margin_y + $height(south) + $::plan_halo_y }]
  set row_y {}
  foreach channel_above {c1 c2 north} {
    set top [expr { round(($y + $::plan_macro_height - 0.8) / 6.9) * 6.9 + 0.8 }]
    set y [expr { $top - $::plan_macro_height }]
    lappend row_y [format %.3f $y]
    set y [expr { $top + 2 * $::plan_halo_y + $height($channel_above) }]
  }

  if { [row_is_centred $core_width] } {
    set x0 [snap [expr { $margin_x + ($core_width - [row_span]) / 2.0 }] 0.46]
  } else {
    set x0 $margin_x
  }
  set macros {}
  foreach row {0 1 2} orient {MX R0 MX} {
    for { set column 0 } { $column < 4 } { incr column } {
      set lane [expr { 4 * $row + $column }]
      set x [expr { $x0 + $column * ($::plan_macro_width + 2 * $::plan_halo_x) }]
      lappend macros [list $lane [format %.3f $x] [lindex $row_y $row] $orient]
    }
  }

  set halo_y $::plan_halo_y
  set macro_height $::plan_macro_height
  lassign $row_y y_s y_m y_n
  set channels [dict create \
    south [list $margin_y [expr { $y_s - $halo_y }]] \
    c1 [list [expr { $y_s + $macro_height + $halo_y }] [expr { $y_m - $halo_y }]] \
    c2 [list [expr { $y_m + $macro_height + $halo_y }] [expr { $y_n - $halo_y }]] \
    north [list [expr { $y_n + $macro_height + $halo_y }] [lindex $core 3]]]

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
