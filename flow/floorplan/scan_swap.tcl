# Mux-D scan flops in place of plain ones
source $::env(FLOW_SOURCE)/floorplan/plan.tcl

set block [ord::get_db_block]
set swapped [dict create]

# The twin has two more pins (SCD, SCE), which swapMaster refuses, so each
# flop is rebuilt under its own name with its nets. SCD and SCE stay open
# until the chains are stitched after global placement.
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin == "NULL" } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  dict incr swapped "[[$inst getMaster] getName] -> [$twin getName]"
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 702 "Scan twin [$twin getName] has no pin $pin."
    }
    $iterm connect $net
  }
}

dict for {swap count} $swapped {
  puts [format "Scan swap %-60s %6d" $swap $count]
}

# The swap destroys and re-creates each flop, and the timer drops every
# exception that named a pin of the old instance (the crossing bounds among
# them). Reading the constraints again restores them before the floorplan's
# SDC is written for the later stages.
read_sdc $::env(FLOW_SDC)
