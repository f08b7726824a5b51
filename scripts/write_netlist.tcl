# Verilog netlist of a DEF, for gate-level simulation
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {*tapvpwrvgnd* *decap* *fill*} $::env(NETLIST_OUT)
exit
