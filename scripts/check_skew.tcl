# Clock skew, insertion delay and SRAM clock lead of a layout after the clock tree or after routing, one corner a session

proc fail_to_read { message } {
  puts "check_skew: cannot check: $message"
  exit 2
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set corner [env_or SKEW_CORNER slow]
set def_file [env_or SKEW_DEF ""]
set spef_file [env_or SKEW_SPEF ""]
set sdc_file [env_or SKEW_SDC constraints/flow.sdc]
# No skew budget is planned, so the default limit is a tenth of the sample period
set max_skew [env_or SKEW_MAX 1.0]
set min_lead [env_or SKEW_MIN_LEAD 0.0]
set platform [env_or SKEW_PLATFORM [env_or FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]
set kit [env_or PDK_ROOT /opt/pdk]/sky130A/libs.ref
set cell_libs [dict create \
  slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if { ![dict exists $cell_libs $corner] } {
  fail_to_read "no corner '$corner' (slow or fast)"
}

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# The SDC sets variables of its own, so it is read inside a proc
proc read_constraints { file } {
  source $file
}

# Views, layout and clocks
set memory_master sky130_sram_2kbyte_1rw1r_32x512_8
set inputs [list $def_file $sdc_file]
if { $spef_file != "" } {
  lappend inputs $spef_file
}
foreach file $inputs {
  if { ![file readable $file] } {
    fail_to_read "cannot read '$file'"
  }
}
if { [catch {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $kit/sky130_sram_macros/lef/$memory_master.lef
  read_liberty [dict get $cell_libs $corner]
  read_liberty $kit/sky130_sram_macros/lib/${memory_master}_TT_1p8V_25C.lib
  read_def $def_file
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
  if { $spef_file == "" } {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
} message] } {
  fail_to_read $message
}

# Routed wires
# A SPEF of another layout, or one cut short, leaves nets with no wire at
# all, and their sinks would then pass as early. So every unannotated driver
# must be one that drives nothing.
if { $spef_file != "" } {
  if { [catch { read_spef $spef_file } message] } {
    fail_to_read "cannot read '$spef_file': $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
         $annotation -> unannotated drivers partial] } {
    fail_to_read "no annotation report for '$spef_file'"
  }
  set block [ord::get_db_block]
  set loaded {}
  foreach name [split [string trim $drivers] "\n"] {
    set name [string trim $name]
    set slash [string last / $name]
    if { $slash < 0 } {
      set pin [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
      set pin [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $slash + 1 }] end]] }]
    }
    if { $pin == "NULL" } {
      fail_to_read "unannotated driver '$name' is not in $def_file"
    }
    set net [$pin getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        incr loads
      }
    }
    if { $loads } {
      lappend loaded $name
    }
  }
  if { $loaded != {} || $partial } {
    fail_to_read "loaded nets without wires in '$spef_file': [llength $loaded] ([lrange $loaded 0 2]),\
      in part: $partial"
  }
  set parasitics [format "Parasitics from %s, %d unannotated drivers, none with a load" $spef_file $unannotated]
}

proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr { $high - $low }]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Clock gate above a sink, through buffers and inverters
proc gate_above { iterm } {
  global gate_of_net
  set net [$iterm getNet]
  set path {}
  set gate ""
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set name [$net getName]
    if { [info exists gate_of_net($name)] } {
      set gate $gate_of_net($name)
      break
    }
    lappend path $name
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match "*sdlclkp*" $master] } {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    set gate_of_net($name) $gate
  }
  return $gate
}

# Test mode: one lane's clk1 moves onto the net of its latest register
set late_lane [env_or SKEW_LATE_LANE ""]
if { $late_lane != "" } {
  if { $spef_file != "" } {
    fail_to_read "SKEW_LATE_LANE estimates the wires again, so it takes no SPEF"
  }
  set latest ""
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane] && $lane == $late_lane
         && ![string match "*.u_bank.*" $name]
         && ($latest == "" || [arrival $pin] > [arrival $latest]) } {
      set latest $pin
    }
  }
  set macro_clock NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $memory_master
         && [regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] && $lane == $late_lane } {
      set macro_clock [$inst findITerm clk1]
    }
  }
  if { $latest == "" || $macro_clock == "NULL" } {
    fail_to_read "lane $late_lane has no registers or no SRAM"
  }
  set late_net [[sta::sta_to_db_pin $latest] getNet]
  $macro_clock disconnect
  $macro_clock connect $late_net
  estimate_parasitics -placement
  puts "moved lane $late_lane clk1 onto [$late_net getName], the net of [get_full_name $latest]"
}

# Clock sinks: every flop and latch clock pin and the SRAM clock pins
set block [ord::get_db_block]
set sinks [all_registers -clock_pins]
foreach pin {clk0 clk1} {
  foreach macro_pin [get_pins -quiet "*.u_bank.u_macro/$pin"] {
    if { [lsearch -exact $sinks $macro_pin] < 0 } {
      lappend sinks $macro_pin
    }
  }
}
if { $sinks == {} } {
  fail_to_read "no clock sinks in $def_file"
}

set misses 0
set by_clock [dict create]
set by_gate [dict create]
set memory_side {}
set lane_memory [dict create]
set lane_registers [dict create]
set lane_macro [dict create]
set lane_read_clock [dict create]
set unclocked 0
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    incr unclocked
    continue
  }
  set value [arrival $pin]
  set clock [get_property [lindex $clocks 0] name]
  set name [get_full_name $pin]
  set memory [string match "*.u_bank.*" $name]
  if { $memory } {
    lappend memory_side $value
  } else {
    dict lappend by_clock $clock $value
  }
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane] } {
    dict lappend [expr { $memory ? "lane_memory" : "lane_registers" }] $lane $value
    if { [string match "*.u_macro/*" $name] } {
      dict lappend lane_macro $lane $value
    }
    if { [string match "*.u_macro/clk1" $name] } {
      dict set lane_read_clock $lane $value
    }
  }
  set gate [gate_above $iterm]
  if { $gate != "" } {
    dict lappend by_gate $gate $value
  }
}
puts [format "Clocks in %s at the %s corner" $def_file $corner]
if { $spef_file != "" } {
  puts $parasitics
}
if { $unclocked } {
  puts "MISS  $unclocked clock sinks with no clock or more than one"
  incr misses
}

# Per clock, registers only. The SRAM clocks and read latches are built to
# lead, so they are judged by their lead below.
dict for {clock values} $by_clock {
  lassign [spread $values] low high skew
  set ok [expr { $skew <= $max_skew }]
  if { !$ok } {
    incr misses
  }
  puts [format "%s  %-10s %6d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limit %.3f)" \
    [expr { $ok ? "ok  " : "MISS" }] $clock [llength $values] $low $high $skew $max_skew]
}

if { $memory_side != {} } {
  lassign [spread $memory_side] low high
  puts [format "      SRAM side  %6d sinks, insertion %.3f to %.3f ns" [llength $memory_side] $low $high]
}

# Per gated branch, the widest first
set branches {}
dict for {gate values} $by_gate {
  lassign [spread $values] low high skew
  lappend branches [list $gate [llength $values] $low $high $skew]
}
set branches [lsort -real -decreasing -index 4 $branches]
set wide 0
foreach branch $branches {
  if { [lindex $branch 4] > $max_skew } {
    incr wide
  }
}
puts [format "%s  %d gated branches, skew within a branch %.3f ns at most (limit %.3f)" \
  [expr { $wide ? "MISS" : "ok  " }] [llength $branches] [lindex $branches 0 4] $max_skew]
if { $wide } {
  incr misses
}
foreach branch [lrange $branches 0 4] {
  lassign $branch gate count low high skew
  puts [format "      %-48s %5d sinks, insertion %.3f to %.3f ns, skew %.3f" $gate $count $low $high $skew]
}

# SRAM clock lead per lane: the mean arrival at the lane's registers less the
# latest of the macro's clocks and its read latches
set lanes [lsort -integer [dict keys $lane_memory]]
if { $lanes == {} } {
  fail_to_read "no SRAM under g_lane\[k\] in $def_file"
}
set leads {}
foreach lane $lanes {
  set memory [dict get $lane_memory $lane]
  set register [expr { [dict exists $lane_registers $lane] ? [dict get $lane_registers $lane] : {} }]
  if { [llength $memory] != 34 || $register == {} } {
    fail_to_read "lane $lane: [llength $memory] SRAM clock and latch pins, [llength $register] registers"
  }
  set lead [expr { [mean $register] - [tcl::mathfunc::max {*}$memory] }]
  set worst [expr { [tcl::mathfunc::min {*}$register] - [tcl::mathfunc::max {*}$memory] }]
  set macro_lead [expr { [mean $register] - [tcl::mathfunc::max {*}[dict get $lane_macro $lane]] }]
  lappend leads $lead
  set ok [expr { $lead > $min_lead }]
  if { !$ok } {
    incr misses
  }
  puts [format "%s  lane %2d SRAM clock lead %.3f ns (over %.3f), macro pins alone %.3f, earliest register %.3f, SRAM side %.3f to %.3f ns" \
    [expr { $ok ? "ok  " : "MISS" }] $lane $lead $min_lead $macro_lead $worst \
    [tcl::mathfunc::min {*}$memory] [tcl::mathfunc::max {*}$memory]]

  # On routed wires clk0 can arrive up to 0.09 ns after clk1, and the read
  # launches on clk1, so its lead is printed as well
  if { $spef_file != "" } {
    set read_clock [dict get $lane_read_clock $lane]
    puts [format "      lane %2d lead to clk1 alone %.3f ns, clk1 at %.3f ns" \
      $lane [expr { [mean $register] - $read_clock }] $read_clock]
  }
}

lassign [spread $leads] low high
if { $misses } {
  puts [format "check_skew: FAIL at the %s corner, %d misses (SRAM lead %.3f to %.3f ns)" $corner $misses $low $high]
  exit 1
}
puts [format "check_skew: pass at the %s corner, skew within %.3f ns, SRAM lead %.3f to %.3f ns" \
  $corner $max_skew $low $high]
exit 0
