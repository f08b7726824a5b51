# gatesyn script: gatesyn tools/synth.tcl OUT_DIR TOP LANES THREADS SDC [PLATFORM_DIR [NAME=VALUE ...]]
# A platform folder (the updated kit's) also brings its wire RC. Further
# words set parameters of the top.
lassign $argv out_dir top lanes threads sdc kit_platform
set parameters [list -parameter LANES=$lanes]
foreach word [lrange $argv 6 end] {
  lappend parameters -parameter $word
}
file mkdir $out_dir

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
if { $kit_platform ne "" } {
  set platform $kit_platform
}

set_thread_count $threads

# Libraries, macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Physical views, for wire loads from a rough placement
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
if { $kit_platform ne "" } {
  flow_source $platform/setRC.tcl
}

# Cells the platform bars, from every assignment of its list
set platform_config [open $platform/config.mk]
set text [read $platform_config]
close $platform_config
set dont_use {}
foreach {- cells} [regexp -all -inline {DONT_USE_CELLS\s*\+?=((?:[^\n]*\\\n)*[^\n]*)} $text] {
  lappend dont_use {*}[string map {\\ { }} $cells]
}
set_dont_use $dont_use

# Registers as written
# Each lane and the broadcast stage hold replicated and equal registers on purpose,
# so they must survive for placement and for the RTL comparison at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# A derivative's top stands in a folder of its own under rtl/
read_rtl -top $top {*}$parameters [lsort [glob rtl/*.sv]] {*}[glob -nocomplain rtl/*/$top.sv]
link_design $top

# Instantiated clock gates and read latches stay, the always-open ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4 || ref_name == sky130_fd_sc_hd__dlxtn_1"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v

# Reports
report_results
report_estimate
report_cell_usage -flat
foreach clock {clk_sample clk_fabric} {
  report_checks -to [get_clocks $clock]
}

# Registers, clock gates and latches by unit
# Only registers and instantiated cells keep their unit's name in a flat
# netlist, so plain gates are counted in the total alone.
set tally [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {![string match {[ug]_*} $unit] || $unit eq $name} { set unit (gates) }
  set master [get_property $cell ref_name]
  switch -regexp $master {
    {__s?dlclkp} { set kind clock_gates }
    {__dl[xr]t}  { set kind latches }
    {__(s?e?df|sdf)} { set kind registers }
    {sky130_sram} { set kind macros }
    default { set kind logic }
  }
  dict incr tally "$unit $kind"
  dict incr tally "total $kind"
}
set columns "%-22s %8s %10s %12s %8s %7s"
set report [open $out_dir/cell_counts.txt w]
puts $report [format $columns unit logic registers clock_gates latches macros]
foreach unit [lsort -unique [lmap key [dict keys $tally] {lindex $key 0}]] {
  set row [list $unit]
  foreach kind {logic registers clock_gates latches macros} {
    lappend row [expr {[dict exists $tally "$unit $kind"] ? [dict get $tally "$unit $kind"] : 0}]
  }
  puts $report [format $columns {*}$row]
}
close $report
