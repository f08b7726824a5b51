# SRAM pin limits

# The macro's Liberty limits its address and mask pins to a 0.04 ns slew, which
# no cell can drive. OpenSTA takes a slew limit only for the whole design, so
# this one binds every net. We take 0.75 ns, half the cells' own limit at the
# slow corner. The macro's setup and hold tables are flat in slew, so its
# timing does not depend on the value.
set_max_transition 0.75 [current_design]
