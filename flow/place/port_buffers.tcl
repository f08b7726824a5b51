# Every data port meets a buffer
#
# The flow buffers the ports before global placement, but the timing-driven
# placement may then rebuffer a port's net: on the layout of the repaired
# reset crossings hwdata[8] and hwdata[9] came to drive an inverter and later
# a NOR gate straight from the pin, which sign-off's electrical check fails.
# Each input port that does not drive exactly one buffer gets one again, and
# every input port's net is then left as it is by the later repairs. Clock
# inputs keep their tree. The derivative mends them before its placed block
# is repaired (port_buffers_hook.tcl), and the five-lane block, whose layout
# otherwise stays as its RTL alone makes it, on the routed block after the
# routed repair (post_route_repair.tcl).

proc port_buffer_master {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {__(buf|clkbuf)_[0-9]+$} $master]
}

# Nets of the input ports other than clocks and supplies
proc port_buffers_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL"
         || [lsearch -exact $clock_ports [$bterm getName]] >= 0
         || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Those that do not end at exactly one buffer
proc port_buffers_missing {} {
  set missing {}
  foreach net [port_buffers_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] != 1 || ![port_buffer_master [[lindex $loads 0] getInst]] } {
      lappend missing $net
    }
  }
  return $missing
}

# Puts a buffer on each such port and keeps every input port's net from then on
proc port_buffers_mend {} {
  set added 0
  foreach net [port_buffers_missing] {
    set count [llength [$net getITerms]]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name port_buffer
    puts "port buffers: [$net getName] drove $count pins with no buffer first"
    incr added
  }
  set kept 0
  foreach net [port_buffers_nets] {
    if { [llength [$net getITerms]] > 0 } {
      set_dont_touch [$net getName]
      incr kept
    }
  }
  puts "port buffers: $added added, $kept input nets kept as they are"
  return $added
}
