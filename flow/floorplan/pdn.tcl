# Power grid: met1 rails, met4 and met5 straps, SRAMs joined from met5

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid. On met5 each net repeats every 180 um, the chip's pitch, with
# VPWR and VGND alternating 90 um apart. PDN_MET5_OFFSET moves the straps
# from the core's south edge (45 um where unset). On the derivative's
# outline of 6.909 mm2 the straps at 45 um left C2 without VGND, and the
# grid builder filled it with a strap of its own that stopped 122 um short
# of the core's west edge.
set met5_offset 45
if { [info exists ::env(PDN_MET5_OFFSET)] && $::env(PDN_MET5_OFFSET) != "" } {
  set met5_offset $::env(PDN_MET5_OFFSET)
}
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -spacing 25.6 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 180 -spacing 86.8 -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply pins meet the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
