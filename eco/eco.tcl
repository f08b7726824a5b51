# Kit update ECO on the frozen routed block

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SOURCE)/route/incremental.tcl
source $eco_dir/replace_banned.tcl
source $eco_dir/size_in_place.tcl

set work $::env(ECO_WORK)
file mkdir $work

# Frozen layout with the updated kit
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set handle [open $::env(ECO_BANNED)]
set banned [split [string trim [read $handle]] "\n"]
close $handle
set rules [dict create slow $::env(ECO_RULES_SLOW) fast $::env(ECO_RULES_FAST)]

# Frozen wires under the new capacitance
eco_extract $rules $work/frozen
eco_report_timing "frozen layout, scaled extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/frozen_limits.rpt

set snapshot [eco_snapshot]
remove_fillers
source $::env(FLOW_SOURCE)/route/pre_global_route.tcl
global_route -start_incremental

# Banned cells
set replaced [eco_replace_banned $banned]
global_connect
dict for {master count} $replaced {
  puts "eco: replaced $count $master"
}
eco_report_timing "banned cells replaced"

# Code tree clock delay
# The tree's gated branch reaches its registers about 1 ns at ss before the
# free branch reaches the group code copies, and under the new capacitance
# the code-to-quad paths missed setup by 0.10 ns. A clock buffer after the
# tree's gate delays the whole gated branch (0.14 ns at ss, 0.05 ns at ff),
# so the tree's own paths keep their balance. The scan entries into the tree
# lose that delay in hold at ff, and the hold repair below pads them.
set tree_gate [[ord::get_db_block] findInst u_tree.u_gate.u_cell]
set tree_clock [[$tree_gate findITerm GCLK] getNet]
set tree_root [get_pins -of_objects [get_nets [$tree_clock getName]] -filter direction==input]
insert_buffer -buffer_cell $::env(ECO_TREE_CLOCK_DELAY) -net [get_nets [$tree_clock getName]] \
  -load_pins $tree_root -location [lmap coordinate [$tree_gate getLocation] {ord::dbu_to_microns $coordinate}] \
  -buffer_name eco_tree_clock_delay -net_name eco_tree_clock
eco_report_timing "code tree clock delayed"

# Repair under the new capacitance. Unchanged cells stay locked until the
# route is done, because repair_design made room for one buffer by moving 27
# of them, and the router moves neighbours as well.
set locked [eco_lock $snapshot]
repair_design
repair_timing -setup {*}$::env(ROUTED_REPAIR_ARGS) -skip_pin_swap

# Buffering alone left the pre-summer's paths from ps_valid 0.04 ns short at
# ss, and sizing that pushed neighbours aside broke the frozen placement. So
# a cell is sized up only where its larger drive fits at the same origin.
set sized [eco_size_in_place $::env(ECO_SETUP_MARGIN) [split [string trim $::env(DONT_USE_CELLS)]]]
puts "eco: [llength $sized] cells sized up in place"
eco_report_timing "sized in place"

# The flow's hold margin of 0.15 ns stands for wires still to be routed. Here
# most wires are extracted, and padding every end to it took 4,200 buffers on
# a layout that meets hold at the fast corner by 0.13 ns. At 0.05 ns, with a
# longer delay cell in the tree's clock, one scan entry of the tree missed
# hold at ff by 0.022 ns in sign-off once its clock nets were routed again,
# so the margin is 0.1 ns.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
eco_report_timing "repaired, wires estimated where changed"

# A cell put back at its place can push a larger neighbour off its own, so
# this goes on until none moves
detailed_placement
for {set round 1} {$round <= 5} {incr round} {
  set kept [eco_keep_in_place $snapshot]
  if {$kept eq ""} {
    break
  }
  lappend locked {*}$kept
  detailed_placement
}
set changed [eco_changed_cells $snapshot]
set kinds [dict create]
dict for {name kind} $changed {
  dict incr kinds $kind
}
puts "eco: cells changed [dict size $changed] ($kinds)"

# Routes of the touched nets only
eco_destroy_touched_wires $snapshot
global_route -end_incremental
eco_route $work/route_drc.rpt eco_free_replacement
eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt eco_free_replacement
eco_release $locked

filler_placement $::env(FILL_CELLS)
global_connect

# The flow's antenna cure leaves diodes and load cells against a conb_1,
# inside its padding, which sign-off's DRC has passed. They stay where they
# are, so the last check goes without the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Routed ECO under the new capacitance
eco_extract $rules $work/eco
eco_report_timing "ECO routed, scaled extraction"

# Last misses. The repair above judges changed nets by their estimated
# wires, and on the layout of the repaired reset crossings one path still
# missed setup by 0.018 ns at ss and three pins sat on the 0.75 ns slew limit
# once routed. So the repair runs again against the extracted wires, and
# only the nets that it changes are routed again. One round left a lane's
# accumulate path 0.001 ns short with no margin, and 0.086 ns short with a
# margin of 0.02 ns, whose new buffers the router took round, so up to three
# rounds run while a miss remains.
set round 0
while {$round < 3 && ([sta::worst_slack -max] < 0 || [sta::max_slew_violation_count] > 0)} {
  incr round
  set routed [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  set locked [eco_lock $routed]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_LAST_SETUP_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ROUTED_REPAIR_ARGS)
  eco_report_timing "last misses, round $round, wires estimated where changed"
  detailed_placement
  eco_destroy_touched_wires $routed
  global_route -end_incremental
  eco_route $work/route_drc.rpt eco_free_replacement
  eco_antennas sky130_fd_sc_hd__diode_2 $work/route_drc.rpt eco_free_replacement
  eco_release $locked
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  eco_extract $rules $work/eco_last
  eco_report_timing "last misses, round $round, scaled extraction"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/eco_limits.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
