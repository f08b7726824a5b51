# Twelve lanes in three rows of four

# Rows S and M read into C1 beside the central units, and row N reads into
# C2. Each row's compare stage takes its lanes' results beside them. The
# rows stand flush with the east edge, so the free west ends of their bands
# join C1 and C2 beside the front-end pins.
export FLOORPLAN_SRAM_ROWS = S:R0:east:0,1,2,3 M:MX:east:4,5,6,7 N:MX:east:8,9,10,11

# Each lane is held against its SRAM's read edge through placement, in a
# strip of the channel as deep as FLOORPLAN_LANE_DEPTH; each row's compare
# stage and broadcast copy join its middle lane
export FLOORPLAN_REGIONS = lanes
export FLOORPLAN_LANE_DEPTH = 140
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts/release_regions.tcl

# A shallower keep-out along the read edges, which the lane strips pay for
export FLOORPLAN_READ_STRIP = 20

# Each lane's SRAM clock lead is trimmed to the middle of its own window
# after the tree (cts/sram_trim.tcl), with one of these in front of the gate
export SRAM_CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
