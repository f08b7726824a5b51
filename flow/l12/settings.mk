# Twelve lanes in three rows of four

# Rows S and M read into C1 beside the central units, and row N reads into
# C2. Each row's compare stage takes its lanes' results beside them. The
# rows stand flush with the east edge, so the free west ends of their bands
# join C1 and C2 beside the front-end pins.
export FLOORPLAN_SRAM_ROWS = S:R0:east:0,1,2,3 M:MX:east:4,5,6,7 N:MX:east:8,9,10,11

# Halos of 50 um beside and 15 um above and below each SRAM: the 100 um gaps
# carry row M's write nets and the traffic to C2, and the edges carry the
# write nets along the rows. Global route overflow fell from 24,512 tracks
# with the five-lane halos to 4,377.
export FLOORPLAN_HALO = 50 15

# C2 holds row N's lanes, their compare stage and broadcast copy through
# placement; the region goes before the clock tree is built. Lanes held in
# strips against their SRAMs crowded the central units in C1 and overflowed
# three times as much. Channels that hold lanes are at least
# FLOORPLAN_LANE_DEPTH deep.
export FLOORPLAN_REGIONS = outer fabric

# The fabric's synchronizers of the sample reset stand at the north-west
# corner under the AHB pins, in the free west end of row N's band. The bus
# slave and the registers stay in C1: held here too, they drew the registers
# across row M and global route overflowed on over 40,000 edges.
export FLOORPLAN_FABRIC_BOX = 110 440
export FLOORPLAN_FABRIC_UNITS = u_sample_reset_fabric u_sample_reset_fabric_sync
export FLOORPLAN_LANE_DEPTH = 140
# C2 is deeper than its cells need, for row M's write nets, whose pins face
# it, so its cells stand below the block's 50% floor (make l12-check)
export FLOORPLAN_CHANNEL_UTILIZATION = 35 67
export FLOORPLAN_READ_STRIP = 20
# met5 straps 75 um from the core's south edge, so that C2 holds one of
# each net (VGND at 1,525.88 um, VPWR at 1,615.88 um)
export PDN_MET5_OFFSET = 75
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts/release_regions.tcl
# The tree is built on met3 and met4 at the resistance and capacitance that
# its routed top nets extracted at ss (cts/clock_settings.tcl)
export CTS_CLOCK_LAYER_RC = met3 3.3e-04 2.0e-04 met4 3.3e-04 2.0e-04

# Each lane's SRAM clock lead is trimmed to the middle of its own window
# after the tree (cts/sram_trim.tcl). A gate moved up the trunk is driven by
# its own clock buffer at the trunk net's driver, and one of the delay cells
# in front of the gate takes off the excess.
export SRAM_CLOCK_TRIM_ISOLATION = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_TRIM_READ_SLACK = 0.6
export SRAM_CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1

# The layout repeats exactly at a fixed thread count
export NUM_CORES = 5

# Routed ECO after the repair (route/route_eco.tcl): a clock buffer at each
# clock port whose net runs over ROUTE_ECO_PORT_WIRE um; a buffer halfway
# along each net over its slew or capacitance limit that was routed
# ROUTE_ECO_DETOUR times its straight length and over ROUTE_ECO_DETOUR_WIRE
# um; and the driver of each clock pin slower than ROUTE_ECO_CLOCK_SLEW ns at
# ss sized up. On the derivative's fourth layout, with sign-off's
# parasitics, clock pins of 0.24 ns at ss came to 0.144 ns at tt, where the
# limit is 0.15 ns.
export ROUTE_ECO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export ROUTE_ECO_PORT_WIRE = 500
export ROUTE_ECO_DETOUR = 2.5
export ROUTE_ECO_DETOUR_WIRE = 600
export ROUTE_ECO_DETOUR_BUFFER = sky130_fd_sc_hd__buf_8
export ROUTE_ECO_CLOCK_SLEW = 0.24
# A trunk net over its limit whose driver has no larger size: each SRAM
# clock isolating buffer over ROUTE_ECO_COPY_DISTANCE um away gets a copy
# of the driver
export ROUTE_ECO_COPY_DISTANCE = 200
# and a clock buffer halfway on a copy's net over ROUTE_ECO_COPY_SPLIT um
export ROUTE_ECO_COPY_SPLIT = 1500
# The sample domain's reset fan-out below its synchronizer is rebuilt as
# a tree by location (route/route_eco.tcl), leaves of at most
# ROUTE_ECO_RESET_LEAF pins within ROUTE_ECO_RESET_SPAN um, and a repeater
# every ROUTE_ECO_RESET_REACH um on longer links
export ROUTE_ECO_RESET_TREE = u_sample_reset.stage2*
export ROUTE_ECO_RESET_LEAF = 24
export ROUTE_ECO_RESET_SPAN = 200
export ROUTE_ECO_RESET_REACH = 500
export ROUTE_ECO_RESET_LEAF_BUFFER = sky130_fd_sc_hd__buf_8
export ROUTE_ECO_RESET_BUFFER = sky130_fd_sc_hd__buf_16
export ROUTE_ECO_RESET_INVERTER = sky130_fd_sc_hd__inv_8
# Slew limit that the ECO's repairs aim at, under the constraints' 0.75 ns
export ROUTE_ECO_MAX_SLEW = 0.65
# Every repair holds scan_mode at 0 (route/repair_mode.tcl), and the
# ECO's setup repair holds scan_en at 0 as well, as sign-off's functional
# mode does
export REPAIR_CASE_ZERO = scan_mode
export ROUTE_ECO_FUNCTIONAL_CASE = scan_en
# The banned cells that the ECO replaces, the kit update's list
export ROUTE_ECO_BANNED = $(PLATFORM_DIR)/../dont_use.txt

# Input ports that the timing-driven placement left with no buffer get one
# again before the placed block is repaired, and their nets are kept from
# then on (flow/place/port_buffers.tcl)
export PRE_RESIZE_TCL = $(FLOW_SOURCE)/place/port_buffers_hook.tcl

# Last misses on the routed block (route/route_last.tcl): a clock delay
# cell after the code tree's gate, a buffer at each input pin over the
# slew limit, the strongest clock cell on a clock net over it, and
# ROUTE_LAST_ROUNDS rounds of sizing on extracted wires before the tool's
# routed repair; then a delay cell in front of the clock pin of each
# register that still misses, where its outputs keep ROUTE_LAST_SKEW_ROOM
# (ns) and its clock stays no later than the latest register clock with
# ROUTE_LAST_SKEW_DELAY (ns), the cell's delay into one clock pin at ss in
# the slow Liberty (0.19 ns)
export ROUTE_LAST_TREE_GATE = u_tree.u_gate.u_cell
export ROUTE_LAST_TREE_DELAY = sky130_fd_sc_hd__clkdlybuf4s15_1
export ROUTE_LAST_PORT_BUFFER = sky130_fd_sc_hd__buf_8
export ROUTE_LAST_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
export ROUTE_LAST_ROUNDS = 2
export ROUTE_LAST_SKEW_CELL = sky130_fd_sc_hd__clkbuf_2
export ROUTE_LAST_SKEW_ROOM = 1.0
export ROUTE_LAST_SKEW_DELAY = 0.2
# Cells whose pin contact merged with the cell's own (ct.1_b in sign-off's
# DRC), mirrored in place at the end of the last stage
export ROUTE_LAST_FLIP_CELLS = u_control.last_word[0]$$_DFFE_PP1P_
