# Hand-off views of the routed block at one corner, in a session of its own
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(HANDOFF_DEF)

# The timing model leaves the port drivers out, because it would count the
# driving cell into every arc, and the integrator's own drivers come on top.
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc constraints/func.sdc
read_spef $::env(HANDOFF_SPEF)

set top [expr { [info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "bullace_acq" }]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef $out/$top.lef
  write_verilog $out/$top.v
}
