# Picture of a layout from its DEF (DEF, PNG, SRAM_LEF and WIDTH from the environment)
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set width 2000
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(PNG)
