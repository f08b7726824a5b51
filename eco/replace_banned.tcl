# Banned cells replaced by allowed cells of the same function, by odb
#
# Buffers and inverters change master in place. a2111oi, o2111ai and mux4
# become small networks named after the cell they replace (NAME_eco0, NAME_eco1,
# ...), which scripts/eco_touched.py counts as that cell's replacement.

set eco_prefix sky130_fd_sc_hd__

proc eco_master {name} {
  set master [[ord::get_db] findMaster $::eco_prefix$name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc eco_drive {master} {
  regexp {_(\d+)$} [$master getName] -> drive
  return $drive
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc eco_is_clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# A new cell at the replaced cell's place, legalised later
proc eco_add_cell {old index master connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master "[$old getName]_eco$index"]
  $inst setOrient [$old getOrient]
  $inst setLocation {*}[$old getLocation]
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc eco_add_net {old index} {
  return [odb::dbNet_create [ord::get_db_block] "[$old getName]_eco_net$index"]
}

# Both four-input cells become a three-input gate on B1, C1 and D1 that feeds
# the inverted input of a two-level gate on A1 and A2:
#   a2111oi  Y = !(A1 A2 + B1 + C1 + D1)   = a21boi(A1, A2, B1_N = nor3(B1, C1, D1))
#   o2111ai  Y = !((A1 + A2) B1 C1 D1)     = o21bai(A1, A2, B1_N = nand3(B1, C1, D1))
proc eco_split_two_levels {inst first second} {
  set drive [expr {max(1, min([eco_drive [$inst getMaster]], 4))}]
  set inner [eco_add_net $inst 0]
  eco_add_cell $inst 0 [eco_master ${first}_1] [dict create \
    A [eco_pin_net $inst B1] B [eco_pin_net $inst C1] C [eco_pin_net $inst D1] Y $inner]
  eco_add_cell $inst 1 [eco_master ${second}_$drive] [dict create \
    A1 [eco_pin_net $inst A1] A2 [eco_pin_net $inst A2] B1_N $inner Y [eco_pin_net $inst Y]]
}

proc eco_split_a2111oi {inst} {
  eco_split_two_levels $inst nor3 a21boi
}

proc eco_split_o2111ai {inst} {
  eco_split_two_levels $inst nand3 o21bai
}

# X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0), from three mux2
proc eco_split_mux4 {inst} {
  set drive [expr {min([eco_drive [$inst getMaster]], 4)}]
  set low [eco_add_net $inst 0]
  set high [eco_add_net $inst 1]
  set select [eco_pin_net $inst S0]
  eco_add_cell $inst 0 [eco_master mux2_1] [dict create \
    A0 [eco_pin_net $inst A0] A1 [eco_pin_net $inst A1] S $select X $low]
  eco_add_cell $inst 1 [eco_master mux2_1] [dict create \
    A0 [eco_pin_net $inst A2] A1 [eco_pin_net $inst A3] S $select X $high]
  eco_add_cell $inst 2 [eco_master mux2_$drive] [dict create \
    A0 $low A1 $high S [eco_pin_net $inst S1] X [eco_pin_net $inst X]]
}

# Returns the count of replaced cells by master
proc eco_replace_banned {banned} {
  set block [ord::get_db_block]
  set counts [dict create]
  set networks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned $master] < 0} {
      continue
    }
    dict incr counts $master
    set short [string range $master [string length $::eco_prefix] end]
    switch -glob -- $short {
      clkbuf_1 {
        if {[eco_is_clock_net [eco_pin_net $inst X]]} {
          $inst swapMaster [eco_master clkbuf_2]
        } else {
          $inst swapMaster [eco_master buf_2]
        }
      }
      clkinv_1 {
        $inst swapMaster [eco_master clkinv_2]
      }
      a2111oi_* - o2111ai_* - mux4_* {
        lappend networks $inst
      }
      default {
        error "no replacement for banned cell $master"
      }
    }
  }

  # The networks are built first and the old cells destroyed after, so every
  # net keeps its driver while the new cells are wired
  foreach inst $networks {
    set short [string range [[$inst getMaster] getName] [string length $::eco_prefix] end]
    eco_split_[lindex [split $short _] 0] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isConnected]} {
        $iterm disconnect
      }
    }
  }
  foreach inst $networks {
    odb::dbInst_destroy $inst
  }
  return $counts
}

# A larger buffer or inverter that found no room at its own place goes back
# there as the allowed cell of the old footprint, locked, so that no frozen
# cell moves. Returns those cells.
set eco_same_footprint {clkbuf_1 buf_1 clkinv_1 inv_1}
set eco_larger [dict create]

proc eco_keep_in_place {snapshot} {
  set cells [dict get $snapshot cells]
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master x y orient
    set short [string range $master [string length $::eco_prefix] end]
    if {![dict exists $::eco_same_footprint $short]
        || [list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} {
      continue
    }
    dict set ::eco_larger $name [[$inst getMaster] getName]
    $inst swapMaster [eco_master [dict get $::eco_same_footprint $short]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
  puts "eco: [llength $kept] replacements kept in place at the old footprint"
  return $kept
}

# A cell kept in place whose pins the router cannot reach between its
# neighbours takes the larger cell again, and moves where that fits
proc eco_free_replacement {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![dict exists $::eco_larger $name]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_larger $name]]
  $inst setPlacementStatus PLACED
  dict unset ::eco_larger $name
  detailed_placement
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $name moved with [[$inst getMaster] getName] for pin access"
  return 1
}
