# Every data port meets a buffer
#
# The flow buffers the ports before global placement, but the timing-driven
# placement may then rebuffer a port's net: on the layout of the repaired
# reset crossings hwdata[8] and hwdata[9] came to drive an inverter and later
# a NOR gate straight from the pin, which sign-off's electrical check fails.
# Before the placed block is repaired, each input port that does not drive
# exactly one buffer gets one again, and every input port's net is then left
# as it is by the later repairs. Clock inputs keep their tree.

proc port_buffer_master {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {__(buf|clkbuf)_[0-9]+$} $master]
}

proc port_buffers_mend {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0 } {
      continue
    }
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] != 1 || ![port_buffer_master [[lindex $loads 0] getInst]] } {
      insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name port_buffer
      puts "port buffers: $name drove [llength $loads] pins with no buffer first"
      incr added
    }
    set_dont_touch [$net getName]
    incr kept
  }
  puts "port buffers: $added added, $kept input nets kept as they are"
}

port_buffers_mend
