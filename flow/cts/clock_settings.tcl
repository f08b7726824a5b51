# Wire estimates that the tree builder reads, before the tree is built
#
# CTS_CLOCK_LAYER_RC gives layers' resistance and capacitance per um (the
# units of set_layer_rc) as LAYER R C triples, for the tree builder and for
# the repair that follows it in the same session. The platform estimates
# met3 and met4 at 0.157 ohm/um; on the derivative's fifth layout,
# extracted by the scaled max rules at ss, the top nets of the sample
# clock came to 0.30 to 0.33 ohm/um and 0.19 to 0.20 fF/um (long nets with
# vias, and parts on lower layers). Balanced on the platform's figures, the
# tree spread over 4.89 to 5.79 ns at ss once routed, against 163 ps of
# skew in the builder's own estimate; built on met3 and met4 at the
# extracted figures it spread over 5.00 to 5.72 ns.
#
# Two other settings were tried on the same placement and are not used:
# set_wire_rc -clock, which left the tree as it was (the builder reads the
# layers), and set_max_transition -clock_path 0.25, which took the
# builder's estimated skew from 0.20 to 1.37 ns.
if { [env_var_exists_and_non_empty CTS_CLOCK_LAYER_RC] } {
  foreach {layer resistance capacitance} $::env(CTS_CLOCK_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    puts "Layer $layer estimated at $resistance kohm/um and $capacitance pF/um"
  }
}
