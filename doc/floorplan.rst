Bullace-ACQ floorplan
=====================

The block is laid out flat on sky130hd. Its twelve SRAMs stand in three rows
of four across the die, and the standard cells fill the channels between and
around the rows. The floorplan hooks of the layout flow derive every size
below from the netlist at each run, so the numbers quoted here are those of
the first full netlist (116,161 cells, 26,288 flops, 12 lanes) and will move
a little with the RTL.

Outline
-------

We size the die for a starting utilization of 55 %: the cell area of the
netlist that enters placement, scan flops and clock gates included, over the
core area that lies outside the SRAMs and their halos. The flops are counted
as their scan twins, because the swap to mux-D flops happens right after the
floorplan. The die is a rectangle at 1.5:1 with a core margin of 10.12 um
(x) and 10.88 um (y).

For the first netlist the cells take 1.399 mm2, so 2.544 mm2 must stay free.
A row of SRAMs with its gaps and end halos is 2972.4 um wide and 436.54 um
high, and the three rows block 3.89 mm2. Solving for the aspect ratio gives
a die of 3133.98 x 2088.96 um (6.55 mm2), and the check reads 55.2 %.

SRAM rows
---------

Each SRAM (683.1 x 416.54 um) has a halo of 30 um on its left and right
sides and 10 um on its top and bottom, so neighbours are 60 um apart. Halos
and gaps are covered by hard placement blockages and carry wires only. A
row is centred across the core, which leaves 61 um of rows beside it on
either side. Where that would fall under 14 um the rows there get no taps,
so the hooks then put the row flush with the west edge of the core.

Each macro's top edge is placed 0.8 um above a multiple of 6.9 um. On this
kit that offset routed, where 2.5 and 3.6 um overflowed.

.. list-table::
   :header-rows: 1

   * - Row
     - Lanes
     - Orientation
     - Read edge faces
     - Top edge (um)
   * - S
     - 0 to 3
     - FS
     - south channel
     - 525.20
   * - M
     - 4 to 7
     - N
     - C2
     - 1394.60
   * - N
     - 8 to 11
     - FS
     - C2
     - 2001.80

Lane k's macro is the SRAM under ``g_lane[k]``, and lanes run west to east
within their row.

Channels
--------

Each channel is sized for the cells of the units it holds. Synthesis names
registers and clock gates after their unit but not the logic between them,
so a logic cell is counted with the nearest named cell in its fan-out (or,
failing that, in its fan-in). The north channel and the rows beside the
SRAM rows hold no assigned logic, so the channels themselves run at about
63 % while the whole core is at 55 %.

.. list-table::
   :header-rows: 1

   * - Channel
     - Contents
     - Height (um)
     - Utilization
   * - South
     - lanes 0 to 3
     - 87.78
     - 64.0 %
   * - C1
     - input stage, pre-summer, ring, code tree, control, configuration,
       crossings, registers, bus slave, detector, result link
     - 446.66
     - 63.1 %
   * - C2
     - lanes 4 to 11
     - 177.56
     - 62.9 %
   * - North
     - none
     - 45.58
     -

Placement regions per channel, per lane and per tile of the array and ring
can be switched on by ``FLOORPLAN_REGIONS``. Each kind made placed timing and
global routing much worse, so the flow places without them, at a density of
0.85, which keeps most of each unit's logic in its own channel.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``fe_*``, ``clk_sample``, ``rst_sample_n``
     - west
     - level with C1
   * - ``nb_*``, ``res_*``
     - east
     - level with C1
   * - ``h*``, ``clk_fabric``, ``rst_fabric_n``
     - north
     - the west end, within the first quarter of the edge
   * - ``scan_*``
     - south
     - whole edge

Pins are on met2 (north and south) and met3 (east and west).

Power grid
----------

Cells get VPWR and VGND, and the SRAMs' ``vccd1`` and ``vssd1`` are joined
to them. The grid has met1 rails, met4 straps 1.6 um wide with a strap every
27.2 um (alternating nets), and met5 straps 3.2 um wide, each net every
180 um with VPWR and VGND 90 um apart. A macro grid joins each SRAM's met4
supply pins to the met5 straps that cross it. Signals route on met1 to met4
only.

Scan
----

After the floorplan every flop is replaced by its mux-D twin (``dfxtp`` by
``sdfxtp``, ``dfrtp`` by ``sdfrtp``, ``edfxtp`` by ``sedfxtp`` and so on).
After the first global placement 16 chains are stitched by location: chains
0 to 14 take the ``clk_sample`` flops in equal shares (1,707 or 1,708 each)
along a serpentine of 20 um bands, and chain 15 takes the 673 ``clk_fabric``
flops. No chain mixes clock domains, so none needs a lockup latch, and no
chain ends on a synchronizer's first stage. ``scan_out[i]`` loses its tie
and is driven from chain i's last flop through a buffer, and ``scan_en``
reaches every SCE through a three-level buffer tree.

Clock tree
----------

The tree builder balances each lane's SRAM gate with the lane's registers.
The SRAM's read word must then be held in the read latches through the
lane's capturing edge, so after the tree the gate is moved up the trunk
until the macro's clocks lead the lane's registers by about 1 ns at the
slow corner. The lead is printed for the slow and fast corners.

Running and checking
--------------------

``make floorplan``, ``place``, ``cts``, ``grt`` and ``route`` run the flow
under ``build/flow``. Each stage restarts when its own settings file or hook
scripts change. ``make check`` holds the floorplan and the placed design to
the targets below and exits non-zero on any miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Starting utilization
     - 55 % within 1 point
   * - Channels S, C1, C2
     - 50 % to 67 %
   * - Die
     - aspect 1.49 to 1.51, under 7 mm2
   * - SRAMs
     - rows and orientations as above, 60 um gaps, top edges as above
   * - Halos and gaps
     - no standard cell
   * - Pins
     - each on its edge and span, on met2 or met3
   * - Signal layers
     - ``MAX_ROUTING_LAYER`` met4, nothing on met5
   * - Scan
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
       ``clk_sample`` within 2 % of each other, chain 15 on ``clk_fabric``,
       every scan flop on one chain, no chain ending on a synchronizer's
       first stage, every SCE on ``scan_en``

Open points
-----------

Every wire between C1 and C2 passes row M through its three gaps or the rows
beside it. Row M's write edge faces C1 while its lanes sit in C2, so lanes
4 to 7 spread over both sides of their macros and add to that traffic. The
first global route fits (12.0 m of wire, every gcell edge within its raw
tracks), but the repair after it added 3,808 buffers, and then about 1,800
nets had to cross where the router counts 1,334 tracks. That repair is
switched off (``SKIP_INCREMENTAL_REPAIR``) until the passage is widened or
the lanes' traffic is cut.

The SRAM gate can only move by whole levels of the trunk, so the lead comes
out at 0.53 to 1.14 ns at the slow corner and 0.17 to 0.43 ns at the fast
corner.
