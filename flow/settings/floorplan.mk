# Floorplan

# The outline is sized from the netlist (floorplan/outline.tcl)
export FLOORPLAN_UTILIZATION = 0.55
# Core margin inside the die, x and y, in um
export FLOORPLAN_CORE_MARGIN = 10.12 10.88
export FLOORPLAN_ASPECT = 1.5

# SRAM rows from the south, as NAME:ORIENT:PLACE:LANES (floorplan/plan.tcl).
# Both rows read into C1, where the placer puts the lanes. Row N stands at
# the east end, which leaves its west part to logic.
export FLOORPLAN_SRAM_ROWS = S:R0:centre:0,1,2 N:MX:east:3,4

# Least height of the south and north channels, in um, for the wires to the
# write edges that face them
export FLOORPLAN_EDGE_CHANNEL = 30

export FLOORPLAN_HALO = 30 10
export MACRO_PLACE_HALO = $(FLOORPLAN_HALO)

export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SOURCE)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/floorplan/macros.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)/floorplan/tapcell.tcl
export PDN_TCL = $(FLOW_SOURCE)/floorplan/pdn.tcl

export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Depth of the soft blockages at the mouths of the gaps between SRAMs, in um
export FLOORPLAN_GAP_MOUTH = 20

# Rows beside a row of SRAMs narrower than this (um) are kept free of cells.
# A wider band gets a soft blockage where it opens into the read channel,
# given as half its width about the row's end and its depth, in um.
export FLOORPLAN_POCKET = 100
export FLOORPLAN_BAND_MOUTH = 100 120

# Depth of the soft blockage along each row's read edge, in um
export FLOORPLAN_READ_STRIP = 30

# Placement regions: channels (each holds the units it was sized for), lanes
# (each against its SRAM), tiles (array, ring and tree groups in C1), any of
# these, or none. Each of them made placed timing and congestion far worse,
# because the fenced cells leave repair no room, so they are off.
export FLOORPLAN_REGIONS = none
