# Outline from the netlist's cell areas, before the rows are made
source $::env(FLOW_SOURCE)/floorplan/plan.tcl

# The flow drops dead logic right after this hook; do it first, so that the
# outline is sized for the cells that remain
eliminate_dead_logic

set plan [make_plan]
save_plan $plan
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

lassign [dict get $plan die] - - die_width die_height
puts [format "Die %.2f x %.2f um (%.3f mm2, aspect %.4f), cells %.0f um2" \
  $die_width $die_height [expr { $die_width * $die_height / 1e6 }] \
  [expr { $die_width / $die_height }] [dict get $plan cell_area]]
lassign [dict get $plan core] core_x0 - core_x1
dict for {channel span} [dict get $plan channels] {
  lassign $span bottom top
  set area 0
  if { [dict exists $plan channel_area $channel] } {
    set area [dict get $plan channel_area $channel]
  }
  puts [format "Channel %-5s y %8.2f to %8.2f, height %7.2f, contents %9.0f um2 (%.1f%%)" \
    $channel $bottom $top [expr { $top - $bottom }] $area \
    [expr { 100.0 * $area / (($top - $bottom) * ($core_x1 - $core_x0)) }]]
}
