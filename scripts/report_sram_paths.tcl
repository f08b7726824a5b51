# SRAM read and write margins of each lane in a routed layout, one corner a session

proc fail_to_report { message } {
  puts "report_sram_paths: cannot report: $message"
  exit 2
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set corner [env_or SRAM_PATHS_CORNER slow]
set def_file [env_or SRAM_PATHS_DEF ""]
set sdc_file [env_or SRAM_PATHS_SDC constraints/func.sdc]
set spef_file [env_or SRAM_PATHS_SPEF ""]
set work [env_or SRAM_PATHS_WORK build/sram_margin]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set kit [env_or PDK_ROOT /opt/pdk]/sky130A
set rules $kit/libs.tech/openlane/rules.openrcx.sky130A
set views [dict create \
  slow [list $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $rules.max.calibre] \
  fast [list $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $rules.min.calibre]]
if { ![dict exists $views $corner] } {
  fail_to_report "no corner '$corner' (slow or fast)"
}
lassign [dict get $views $corner] cell_lib rule_file

# The SDC sets variables of its own, so it is read inside a proc
proc read_constraints { file } {
  source $file
}

# Views, layout and clocks
set memory_master sky130_sram_2kbyte_1rw1r_32x512_8
set memory_views $kit/libs.ref/sky130_sram_macros
set inputs [list $def_file $sdc_file $cell_lib]
if { $spef_file != "" } {
  lappend inputs $spef_file
} else {
  lappend inputs $rule_file
}
foreach file $inputs {
  if { ![file readable $file] } {
    fail_to_report "cannot read '$file'"
  }
}
if { [catch {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $memory_views/lef/$memory_master.lef
  read_liberty $cell_lib
  read_liberty $memory_views/lib/${memory_master}_TT_1p8V_25C.lib
  read_def $def_file
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
} message] } {
  fail_to_report $message
}

# Parasitics
# The extractor writes its result only as SPEF, so it goes through a file
# under the work folder and is read back.
if { $spef_file == "" } {
  file mkdir $work
  set spef_file $work/$corner.spef
  if { [catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rule_file
    write_spef $spef_file
  } message] } {
    fail_to_report "extraction: $message"
  }
  set parasitics "extracted with [file tail $rule_file]"
} else {
  set parasitics "read from $spef_file"
}
if { [catch { read_spef $spef_file } message] } {
  fail_to_report "cannot read '$spef_file': $message"
}

# Full reports go to a file beside the summary
set report_file [env_or SRAM_PATHS_REPORT $work/$corner.rpt]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc checks { args } {
  sta::redirect_string_begin
  set failed [catch { report_checks {*}$args -format full_clock_expanded -digits 3 } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    append text "\n$message"
  }
  return $text
}

proc keep { title text } {
  puts $::report "#### $title"
  puts $::report $text
}

proc slack_of { text } {
  if { ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] } {
    return ""
  }
  return $slack
}

proc point_of { text kind } {
  set name ""
  regexp "$kind: (\\S+)" $text -> name
  return $name
}

proc line_value { text label } {
  if { [regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label" $text -> value] } {
    return $value
  }
  return 0.0
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc pins_named { cells pattern } {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if { [string match $pattern [get_property $pin lib_pin_name]] } {
      lappend found $pin
    }
  }
  return $found
}

proc lane_of { object } {
  if { [regexp {^g_lane\[(\d+)\]\.} [get_full_name $object] -> lane] } {
    return $lane
  }
  return ""
}

# Lanes, their SRAMs and read latches
# A wildcard after an escaped bracket matches none of the names read from
# the DEF, so the cells are found by their leaf names and sorted by lane.
set lane_macro [dict create]
foreach macro [get_cells -quiet *.u_bank.u_macro] {
  if { [get_property $macro ref_name] == $memory_master && [lane_of $macro] != "" } {
    dict set lane_macro [lane_of $macro] $macro
  }
}
set lanes [lsort -integer [dict keys $lane_macro]]
if { $lanes == {} } {
  fail_to_report "no SRAM under g_lane\[k\] in $def_file"
}
set lane_latches [dict create]
foreach latch [get_cells -quiet *.u_bank.g_hold*.u_latch] {
  dict lappend lane_latches [lane_of $latch] $latch
}

# Register clock pins of each lane, outside its SRAM bank
set lane_registers [dict create]
foreach pin [all_registers -clock_pins] {
  set lane [lane_of $pin]
  if { $lane != "" && ![string match "*.u_bank.*" [get_full_name $pin]] } {
    dict lappend lane_registers $lane [get_property $pin arrival_max_rise]
  }
}

puts [format "SRAM paths in %s at the %s corner, parasitics %s" $def_file $corner $parasitics]
puts "The SRAM has a typical Liberty only, so every figure that passes through it is an estimate."
set misses 0
set rows {}
foreach lane $lanes {
  set macro [dict get $lane_macro $lane]
  set latches [expr { [dict exists $lane_latches $lane] ? [dict get $lane_latches $lane] : {} }]
  set macro_clocks [pins_named $macro clk?]
  if { [llength $latches] != 32 || [llength $macro_clocks] != 2 || ![dict exists $lane_registers $lane] } {
    fail_to_report "lane $lane: [llength $latches] read latches, [llength $macro_clocks] SRAM clock pins"
  }

  # Clock lead
  set macro_arrival [tcl::mathfunc::max {*}[lmap pin $macro_clocks { get_property $pin arrival_max_rise }]]
  set registers [dict get $lane_registers $lane]
  set lead [expr { [mean $registers] - $macro_arrival }]
  set earliest_lead [expr { [tcl::mathfunc::min {*}$registers] - $macro_arrival }]

  # The macro drops its word soon after clk1 rises, which its Liberty does
  # not show. The latches close on that edge too, and how far the last of
  # them trails clk1 is printed for the designer to weigh.
  set read_clock [lindex [pins_named $macro clk1] 0]
  set latest_gate [tcl::mathfunc::max {*}[lmap pin [pins_named $latches GATE_N] { get_property $pin arrival_max_rise }]]
  set closing [expr { $latest_gate - [get_property $read_clock arrival_max_rise] }]

  # Read into the latches, the largest borrow of the 32
  set borrow -1.0
  foreach latch $latches {
    set text [checks -path_delay max -to [pins_named $latch D]]
    if { [slack_of $text] == "" } {
      fail_to_report "lane $lane: no read path into [get_full_name $latch]"
    }
    set borrowed [line_value $text {time borrowed from endpoint}]
    if { $borrowed > $borrow } {
      set borrow $borrowed
      set borrow_text $text
    }
  }
  set borrow_limit 0.0
  regexp {max time borrow\s+(-?[0-9.]+)} $borrow_text -> borrow_limit
  keep "lane $lane read into the latch" $borrow_text

  # Behind the latch, to the lane's registers
  set text [checks -path_delay max -through [pins_named $latches Q]]
  set behind [slack_of $text]
  if { $behind == "" } {
    fail_to_report "lane $lane: no path behind the read latches"
  }
  set given [line_value $text {time given to startpoint}]
  set behind_end [point_of $text Endpoint]
  keep "lane $lane behind the latch" $text

  # Write port: address, data and select against clk0. The mask is tied high.
  set write_pins [concat [pins_named $macro addr0*] [pins_named $macro din0*] \
    [pins_named $macro csb0] [pins_named $macro wmask0*]]
  set text [checks -path_delay max -to $write_pins]
  set setup [slack_of $text]
  set setup_end [point_of $text Startpoint]
  keep "lane $lane write setup" $text
  set text [checks -path_delay min -to $write_pins]
  set hold [slack_of $text]
  set hold_end [point_of $text Startpoint]
  keep "lane $lane write hold" $text
  if { $setup == "" || $hold == "" } {
    fail_to_report "lane $lane: no path into the write port"
  }

  # Read address and select, the other full-cycle port that pays for the lead
  set text [checks -path_delay max -to [concat [pins_named $macro addr1*] [pins_named $macro csb1]]]
  set address_setup [slack_of $text]
  set address_end [point_of $text Startpoint]
  keep "lane $lane read address setup" $text
  if { $address_setup == "" } {
    fail_to_report "lane $lane: no path into the read address"
  }

  foreach {figure value} [list "slack behind the latch" $behind "write setup" $setup "write hold" $hold \
                             "read address setup" $address_setup] {
    if { $value < 0 } {
      puts [format "MISS  lane %d %s %.3f ns" $lane $figure $value]
      incr misses
    }
  }
  puts [format "lane %d lead %.3f ns (earliest register %.3f), last latch closes %+.3f ns after clk1" \
    $lane $lead $earliest_lead $closing]
  puts [format "lane %d read borrow %.3f ns (at most %.3f), %.3f given to the latch output, slack behind the latch %.3f ns to %s" \
    $lane $borrow $borrow_limit $given $behind $behind_end]
  puts [format "lane %d write setup %.3f ns from %s, hold %.3f ns from %s" \
    $lane $setup $setup_end $hold $hold_end]
  puts [format "lane %d read address setup %.3f ns from %s" $lane $address_setup $address_end]
  lappend rows [format "%d %.3f %.3f %.3f %.3f %.3f" $lane $lead $borrow $behind $setup $hold]
}
close $report

puts "table lane   lead  borrow  behind  setup   hold"
foreach row $rows {
  puts [format {table %4s %6s %7s %7s %6s %6s} {*}$row]
}
if { $misses } {
  puts "report_sram_paths: FAIL at the $corner corner, $misses negative slacks, reports in $report_file"
  exit 1
}
puts "report_sram_paths: done at the $corner corner for [llength $lanes] lanes, reports in $report_file"
exit 0
