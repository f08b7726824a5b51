# Pin sides
source $::env(FLOW_SOURCE)/floorplan/plan.tcl

set plan [load_plan]
lassign [dict get $plan channels c1] c1_bottom c1_top
lassign [dict get $plan core] core_x0
lassign [dict get $plan die] - - die_width

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Front end and sample clock on the west edge, modem and result link on the
# east edge, both level with channel C1 where their logic sits
set_io_pin_constraint -pin_names [ports_matching {fe_* clk_sample rst_sample_n}] \
  -region left:$c1_bottom-$c1_top
set_io_pin_constraint -pin_names [ports_matching {nb_* res_*}] \
  -region right:$c1_bottom-$c1_top

# AHB and fabric clock at the west end of the north edge, within its first
# quarter
set north_end [expr { $die_width / 4 }]
set_io_pin_constraint -pin_names [ports_matching {h* clk_fabric rst_fabric_n}] \
  -region top:$core_x0-$north_end

set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region bottom:*
