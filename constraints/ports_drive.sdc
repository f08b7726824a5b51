# Drive and load at every port

# The hand-off timing views are written without drivers (scripts/handoff_views.tcl).
if {![info exists ::handoff_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
