# Before the placed block is repaired, each input port that lost its buffer
# in the timing-driven placement gets one again (port_buffers.tcl)
source $::env(FLOW_SOURCE)/place/port_buffers.tcl
port_buffers_mend
