# Routed repair of the derivative by the place-and-route tool's own command
#
# Sourced by flow/route/route_eco.tcl and flow/route/route_last.tcl with
# the functional mode set. Each round repairs on extracted wires, routes
# what it changed and extracts again, and a round that ends worse is
# undone. At the default price of period in area (1.2 % of area for 1 % of
# period) the repair stopped with the code tree 0.8 ns short at ss and
# 26.7 % of the core free. Priced at 20 %, one run closed setup in the
# functional mode. Hold is left to the caller's own repair with scan free.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 4 -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_hold -all_gains \
  -extract_args [list -ext_model_file $::env(REPAIR_RULES_SLOW)] -repair_args $::env(ROUTED_REPAIR_ARGS)
