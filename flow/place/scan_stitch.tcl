# Scan chains stitched by location after the first global placement.
# Chains 0 to 14 hold the clk_sample flops in equal shares along a
# serpentine over the core, chain 15 every clk_fabric flop. A chain keeps to
# one clock domain, so it needs no lockup latches, and it may cross gated
# clocks of that domain because the flow repairs hold.
source $::env(FLOW_SOURCE)/floorplan/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr { 20 * $dbu }]

# Port at the root of a clock net, through clock gates and buffers
proc clock_root { net } {
  global clock_roots
  set start [$net getName]
  if { [info exists clock_roots($start)] } {
    return $clock_roots($start)
  }
  set root ""
  for { set depth 0 } { $depth < 32 && $root == "" } { incr depth } {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $root != "" || $driver == "NULL" } {
      break
    }
    set net NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        break
      }
    }
    if { $net == "NULL" } {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

proc is_sync_first_stage { inst } {
  return [regexp {(^|\.)stage1(\[\d+\])*(\$|$)} [plain_name $inst]]
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [new_net "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

proc add_buffer { name master input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $input != "NULL" } {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The flow skips its own first placement once every pin is placed
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" && [$inst findITerm SCE] != "NULL" } {
    lappend flops $inst
  }
}
set placed 0
foreach inst $flops {
  incr placed [$inst isPlaced]
}
if { $placed < [llength $flops] / 2 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Domains and serpentine order. Within a band the flops of a clock gate
# with more than SCAN_RUN_FANOUT flops (the ring's) are stitched in a run of
# their own, and the runs are ordered by their mean place along the band.
# Taken purely by place, the chains went back and forth between the ring's
# and the pre-summer's flops, whose clocks part by 0.2 ns at the fast corner,
# and those shift paths took most of the hold buffers.
proc clock_family { net } {
  if { [llength [$net getITerms]] <= $::env(SCAN_RUN_FANOUT) } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set core [$block getCoreArea]
set core_x1 [$core xMax]
set placed_flops {}
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set band [expr { ($y - [$core yMin]) / $band_height }]
  if { $band % 2 } {
    set x [expr { $core_x1 - $x }]
  }
  set family [clock_family $clock]
  dict lappend family_places [list $band $family] $x
  lappend placed_flops [list [clock_root $clock] $band $family $x $inst]
}

set sample {}
set fabric {}
foreach item $placed_flops {
  lassign $item root band family x inst
  set places [dict get $family_places [list $band $family]]
  set order [expr { [tcl::mathop::+ {*}$places] / double([llength $places]) }]
  switch $root {
    clk_sample { lappend sample [list $band $order $family $x $inst] }
    clk_fabric { lappend fabric [list $band $order $family $x $inst] }
    default {
      utl::error FLW 711 "Scan flop [$inst getName] is clocked from '$root', not a clock port."
    }
  }
}
foreach domain {sample fabric} {
  set items [lsort -integer -index 3 [set $domain]]
  set items [lsort -dictionary -index 2 $items]
  set items [lsort -real -index 1 $items]
  set $domain [lsort -integer -index 0 $items]
}

set chains {}
set sample_chains 15
set count [llength $sample]
for { set chain 0 } { $chain < $sample_chains } { incr chain } {
  set first [expr { $chain * $count / $sample_chains }]
  set last [expr { ($chain + 1) * $count / $sample_chains - 1 }]
  lappend chains [lrange $sample $first $last]
}
lappend chains $fabric

# Stitch scan_in[i] -> chain i -> scan_out[i]
set scan_en [[$block findBTerm scan_en] getNet]
set sce_pins {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set members {}
  foreach item [lindex $chains $chain] {
    lappend members [lindex $item end]
  }
  if { $members == {} } {
    utl::error FLW 712 "Scan chain $chain has no flops."
  }

  # A chain must not end on a synchronizer's first stage
  set end [expr { [llength $members] - 1 }]
  for { set index $end } { $index >= 0 } { incr index -1 } {
    if { ![is_sync_first_stage [lindex $members $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 713 "Scan chain $chain holds only synchronizer first stages."
  }
  if { $index != $end } {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [new_net "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    lappend sce_pins [$inst findITerm SCE]
    set previous [output_net $inst Q]
  }

  # scan_out is tied low in the RTL: drop the tie and drive it from the
  # chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if { $old != "NULL" } {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__conb_1" } {
        set others 0
        foreach pin [$inst getITerms] {
          if { [$pin getNet] != "NULL" && [$pin getNet] != $old
               && [[$pin getNet] getSigType] == "SIGNAL" } {
            incr others
          }
        }
        if { !$others } {
          odb::dbInst_destroy $inst
        }
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set out_net [new_net "scan_out_$chain"]
  $scan_out connect $out_net
  lassign [[lindex $members end] getLocation] x y
  add_buffer "scan_out_buffer_$chain" sky130_fd_sc_hd__buf_2 $previous $out_net $x $y

  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "Scan chain %2d %-10s %5d flops  %s ... %s" $chain \
    [clock_root [[$first findITerm CLK] getNet]] [llength $members] \
    [plain_name $first] [plain_name $last]]
}

# scan_en tree: leaves take runs of 40 enables along the chains, and two
# more levels of 12 keep the port's own net short
proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set level 0
set loads $sce_pins
foreach fanout {40 12 12} master {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8} {
  set drivers {}
  for { set first 0 } { $first < [llength $loads] } { incr first $fanout } {
    set group [lrange $loads $first [expr { $first + $fanout - 1 }]]
    set index [llength $drivers]
    set net [new_net "scan_en_${level}_$index"]
    foreach iterm $group {
      $iterm connect $net
    }
    lassign [centre $group] x y
    set buffer [add_buffer "scan_en_buffer_${level}_$index" $master NULL $net $x $y]
    lappend drivers [$buffer findITerm A]
  }
  puts "Scan enable level $level: [llength $drivers] buffers for [llength $loads] loads"
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_en
}
