Bullace-ACQ floorplan
=====================

The block is laid out flat on sky130hd. Its five SRAMs stand in two rows,
three in row S near the south edge and two in row N at the east end of the
north edge, and the standard cells fill channel C1 between the rows and the
free part of row N's band. Both rows turn their read edges to C1, where the
lanes sit. The floorplan hooks of the layout flow derive every size below
from the netlist at each run. The numbers quoted here come from the placed
run on the five-lane netlist (90,322 cells, 20,711 flops) and will move a
little with the RTL.

Outline
-------

We size the die for a starting utilization of 55 %: the cell area of the
netlist that enters placement, scan flops and clock gates included, over the
core area that lies outside the SRAMs and their halos. The flops are counted
as their scan twins, because the swap to mux-D flops happens right after the
floorplan. The die is a rectangle at 1.5:1 with a core margin of 10.12 um
(x) and 10.88 um (y).

For the five-lane netlist the cells take 1.074 mm2, so 1.953 mm2 must stay
free. An SRAM with its halos takes 743.1 x 436.54 um. Row S is 2169.3 um
from the west edge of lane 0's macro to the east edge of lane 2's, and its
band blocks 2229.3 um of width with the end halos. Row N is 1426.2 um long
and blocks 1456.2 um, since it stands flush with the east edge and only its
west halo counts. The two bands block 1.609 mm2, so the core needs about
3.56 mm2. At 1.5:1 that gives a die of 2337.72 x 1558.56 um (3.643 mm2) and
a core of 2317.48 x 1536.80 um.

SRAM rows
---------

Each SRAM (683.1 x 416.54 um) has a halo of 30 um on its short sides and
10 um on its long sides, so neighbours in a row are 60 um apart. Halos and
gaps are covered by hard placement blockages and carry wires only. The rows
are set by ``FLOORPLAN_SRAM_ROWS`` in the floorplan settings, from the south,
each with its orientation, its place across the core and its lanes from
west to east.

Row S is centred, which leaves 44.1 um of placement rows beside it on either
side. Where a centred row would leave less than 14 um the rows there would
get no taps, so the hooks then put the row flush with the west edge. Row N
stands flush with the east edge, which leaves an 861 um wide part of its
band to logic, under the AHB pins and above the front end.

Each macro's top edge is placed 0.8 um above a multiple of 6.9 um. On this
kit that offset routed, where 2.5 and 3.6 um overflowed.

.. list-table::
   :header-rows: 1

   * - Row
     - Lanes
     - Orientation
     - Read edge faces
     - Macro x (um)
     - Top edge (um)
   * - S
     - 0, 1, 2
     - N
     - C1 (up)
     - 84.18, 827.28, 1570.38
     - 470.00
   * - N
     - 3, 4
     - FS
     - C1 (down)
     - 901.14, 1644.24
     - 1505.00

Lane k's macro is the SRAM under ``g_lane[k]``. The read edge holds
``dout1``, ``addr1`` and ``clk1`` (the top edge in R0), and the write edge
holds ``din0``, ``addr0`` and ``wmask0`` (the bottom edge in R0).

Why the read edges face C1
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane talks to C1 far more than to its SRAM. It takes the broadcast
correlation stream, the configuration and the first-path commands, returns
about 127 result bits, and drives its SRAM's write edge, against 43 nets on
the read edge. The placer therefore puts every lane in C1 whatever the
orientation. In the placement with the read edges facing out (row S
flipped, row N in R0) the lanes sat in C1 beside their write edges, the
half-cycle read path went round the macro, and placed WNS was -1.73 ns with
125 endpoints on ``sum_word`` and ``sum_clamped``. Fencing the lanes into
the outer channels kept them at their read edges, but the buffers that
timing-driven placement adds join no fence and were legalized in C1, so
nets crossed row S twice and WNS fell to -11.75 ns. Facing the read edges
to C1 puts each lane against its read edge without a fence. The write nets
are full-cycle paths and go round the macro through the gaps and the rows
beside it.

Channels
--------

Each channel is sized for the cells of the units it holds. Synthesis names
registers and clock gates after their unit but not the logic between them,
so a logic cell is counted with the nearest named cell in its fan-out (or,
failing that, in its fan-in). A lane belongs to the channel that its SRAM's
read edge faces, and broadcast copy j goes with the lanes of SRAM row j.
Everything else goes to C1.

A channel that holds lanes is made tall enough for each of its lanes to
reach the target utilization across its own SRAM and halos. In this
floorplan both rows read into C1, so the south and north channels hold no
cells. They keep ``FLOORPLAN_EDGE_CHANNEL`` (30 um) for the wires to the
write edges, and a hard placement blockage covers them, because cells there
pull logic that the read port shares away from the read edge. Without the
blockage the read enable (``csb1``) of lane 4 was placed partly above row N
and missed by 0.63 ns, and with it placed WNS is -0.14 ns (-0.01 ns once
the gap mouths are kept open as well). Their taps are
removed with it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Contents
     - Height (um)
     - Utilization
   * - South
     - wires to row S's write edges
     - 32.58
     - none
   * - C1
     - lanes 0 to 4, input stage, pre-summer, ring, code tree, control,
       configuration, crossings, registers, bus slave, detector, result
       link, with the free parts of the row bands
     - 598.46
     - 59.5 %
   * - North
     - wires to row N's write edges
     - 32.68
     - none

The whole core reads 55.05 % (1.071 mm2 of cells over 1.946 mm2), and C1
with the free parts of the bands reads 59.5 %, because the blocked edge
channels count as free area in the outline.

Soft placement blockages keep room for wires in four kinds of place:

* the mouths of the gaps between SRAMs, 20 um deep
  (``FLOORPLAN_GAP_MOUTH``), for the write nets that turn into the gaps;
* the 44 um of rows beside row S, covered whole. Any strip narrower than
  ``FLOORPLAN_POCKET`` (100 um) is a dead end whose wires can only leave
  along it;
* the corner where the free west part of row N's band opens into C1, 200 um
  wide about the row's west end and 120 um deep (``FLOORPLAN_BAND_MOUTH``).
  Every wire between the band and the rest of C1 turns round this corner;
* a strip 30 um deep along each row's read edge (``FLOORPLAN_READ_STRIP``),
  which takes the escapes of the read pins and the wires that run along
  row N from the band's mouth.

Placement regions per channel, per lane and per tile of the array and ring
can still be switched on by ``FLOORPLAN_REGIONS``. They are off, and the flow
places at a density of 0.67, the least that the placer takes for this free
area, so the cells spread evenly over C1. At 0.85 the tiles and the
register block were packed so tightly that the wires crossing C1 between
them overflowed, and 0.70 still left 101 tracks of global route overflow
against 40 at 0.67.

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
0 to 14 take the ``clk_sample`` flops in equal shares (1,329 or 1,330 each)
along a serpentine of 20 um bands, and chain 15 takes the 610
``clk_fabric`` flops. Within a band the flops of a clock gate with more
than 1,000 flops (``SCAN_RUN_FANOUT``, only the ring's) are stitched in a run
of their own, and the runs follow their mean place along the band. At the
fast corner the ring's leaves come about 0.2 ns before the pre-summer's, and
chains that went back and forth between the two needed 3,591 hold buffers
after the clock tree, against 425 with the runs. No chain mixes clock
domains, so none needs a lockup latch, and no chain ends on a
synchronizer's first stage. ``scan_out[i]``
loses its tie and is driven from chain i's last flop through a buffer, and
``scan_en`` reaches every SCE through a three-level buffer tree.

Clock tree
----------

The SRAM read is a half-cycle path: the word leaves the macro after the
falling edge and the lane's registers take it at the next rising edge. Each
SRAM's clocks (``clk0``, ``clk1`` and the read latches' ``GATE_N``, all on
the lane's SRAM clock gate) are built to lead the lane's registers by about
1 ns, which the latches make safe and the full-cycle write and address paths
pay for. Before the tree the layout SDC gives those pins an ideal latency of
-1.0 ns. After the tree it takes that off again, and the SRAM gate is moved
up the trunk until the macro's clocks lead the lane's registers by about
1.2 ns at the slow corner (``SRAM_CLOCK_LEAD``). The lead is printed for the
slow and fast corners. A longer lead gives the read through the latches
what it takes from the read address (``addr1``, ``csb1``), and on the routed
layouts the two balanced at 1.0 to 1.4 ns per lane. The gate moves by whole
levels of the trunk, and the lead measured after routing differs from the
printed one by up to 0.5 ns, so the lanes are not balanced one by one.

Taps and the routed repair
--------------------------

The taps stand 27.6 um apart in each row and alternate between rows. Where
a row ends at a halo, the tap step adds a tap at the row's end unless one
already stands within 14 um, since a cell there can otherwise lie more than
15 um from the last tap of its row.

After detailed routing the flow extracts the routed wires with the rules
that sign-off uses and repairs slew, load, setup and hold once more, with a
margin of 0.05 ns. Every cell that keeps its master is locked while the new
and resized cells are legalised, and only the nets whose pins changed are
routed again. The round repeats until the extraction shows no miss.

Running and checking
--------------------

``make floorplan``, ``place``, ``cts``, ``grt`` and ``route`` run the flow
under ``build/flow``. Each stage restarts when its own settings file or hook
scripts change. ``make check`` holds the floorplan and the placed design to
the targets below and exits non-zero on any miss, and ``make check-cases``
shows that it fails on a rotated SRAM, a moved pin and a missing DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Starting utilization
     - 55 % within 1 point
   * - Channels
     - 50 % to 67 % where lanes read into them (C1 with the free parts of
       the row bands), no cells in an edge channel that no row reads into
   * - Die
     - aspect 1.49 to 1.51, under 7 mm2
   * - SRAMs
     - rows, lanes and orientations as set, 60 um gaps, top edges as above,
       east and west rows flush with their edge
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

Global routing fits every gcell edge within its raw tracks, but 40 edges
exceed the adjusted capacity by one or two tracks each. About half of them
lie round the south-west corner of row N, where the wires between the free
west part of row N's band, with the AHB pins above it, and the rest of C1
turn. The detailed router still finishes with no violation. Fencing the
lanes, routability-driven placement, padding and a wider band mouth each
made the count worse.

The placer draws every lane about 1 mm east of where its SRAM would put it,
towards the detector and the result link, while the ring and the
pre-summer fill the west half of C1 next to the front-end pins. Lanes 0, 1
and 3 therefore send their SRAM's read and write nets along C1. Fenced
against their read edges, the lanes pulled their links to the detector and
the code tree across the middle of C1, and global route overflowed on
nearly 3,000 edges.

``u_tree.result_q`` and ``result_i`` add the two half sums in a ripple of
eight full adders (about 0.9 ns each at the slow corner), so they keep
little margin for the late kit update.

The SRAM gate can only move by whole levels of the trunk, so the lead comes
out at 0.78 to 1.02 ns at the slow corner and 0.29 to 0.38 ns at the fast
corner. Before it is moved, the tree builder leaves the SRAM clocks 0.12 to
0.37 ns behind the lane's registers.

The ``clk_sample`` registers see 3.2 to 3.4 ns of tree latency at the slow
corner (4.2 to 4.3 ns while the chains still alternated between the ring and
the pre-summer). Splitting the ring's gate into eight copies by place did not
shorten it, because the tree builder then balanced every branch to a later
target. The balance of the ring's branch against the pre-summer's still
varies from run to run. In one run the ring's leaves came 0.3 ns after the
pre-summer's, and 4,209 hold buffers went on the functional paths into the
ring.

Twelve-lane derivative
----------------------

The derivative ``bullace_acq_l12`` keeps the five-lane block's hooks and
checks and sets its own values in ``flow/l12/settings.mk``. It is laid out
on the updated kit from synthesis on, so its placement, tree and repairs
never use a banned cell and its wires carry the raised met1 to met3
capacitance.

At 7 mm2 and 1.5:1 the die is at most 3,240 um wide, and five SRAMs with
their gaps need 3,716 um, so the twelve SRAMs stand in three rows of four.
Each row stands flush with the east edge, which leaves a column of about
110 um at the west end of every band for logic beside the front-end pins.

.. list-table::
   :header-rows: 1

   * - Row
     - Lanes
     - Orientation
     - Read edge faces
   * - S
     - 0 to 3
     - N
     - C1 (up)
   * - M
     - 4 to 7
     - FS
     - C1 (down)
   * - N
     - 8 to 11
     - FS
     - C2 (down)

The data flow sets the rest. The pre-summer, the ring and the code tree
take the west half of C1 beside the front-end pins, the detector and the
result link sit at the east end by the result pins, and the lanes of rows S
and M sit in C1 between them. Each row of four lanes reports through its
own compare stage beside the row, which also registers the first-path and
window-read commands for its lanes, so that only one word a row travels to
the detector and no command crosses the die in one cycle. The broadcast
from the code tree reaches each row through its registered copy
``g_row[j]``. Row N's lanes, their stage and their copy are held in C2 by a
placement region until the clock tree is built, and cells that the
placer's repair adds inside the region join it. The fabric's
synchronizers of ``rst_sample_n`` are held at the north-west corner under
the AHB pins, in the free west end of row N's band.

The halos are 50 um beside each SRAM and 15 um above and below it. The
100 um gaps carry row M's write nets, whose pins face C2, and the traffic
between C1 and C2. Halos count as blocked area in the 55% rule, so the
die comes out at 3,219.54 x 2,146.08 um (6.909 mm2) with the registered
read command of each lane (*Bullace-ACQ units*, ``acq_lane``). The
arrangements that were tried, and why these were chosen, are in
``runs/floorplan_twelve_lanes.rst``.

The lanes of rows S and M do not sit against their read edges: the
pre-summer and the ring take the west end of C1, and the placer draws each
lane towards its row's compare stage, up to 2 mm from its SRAM. Regions
and net weights that held them there failed (the same record). Each
lane's read address and enable therefore come from registers beside its
SRAM, formed a cycle early, so that the distance lies in a full cycle.

After the tree and its repair each lane's SRAM clock lead is trimmed to
the middle of its own window (``flow/cts/sram_trim.tcl``), or to 0.6 ns of
read slack where the middle lies beyond it. At the slow corner the read
slack behind the latches grows with the lead, and the slack into the
macro's read address, ``csb1`` and write port shrinks with it. The SRAM
gate moves up the trunk to the latest level that gives at least the aim,
and the one of four delay cells in front of the gate that brings the lead
nearest the aim is kept. The tree itself is built on met3 and met4 at the
resistance and capacitance that its routed top nets extract at ss
(``flow/cts/clock_settings.tcl``).

The pins' sides, scan (16 chains) and the routed repair are the five-lane
block's. The grid is too, but for the met5 straps, which start 75 um from
the core's south edge instead of 45 so that C2 holds a strap of each net.
After the repair a routed ECO (``flow/route/route_eco.tcl``) replaces
banned cells, buffers the clock port and the nets that the router led the
long way round, and sizes up slow clock drivers. A far SRAM isolating
buffer on a trunk net whose driver is already the largest gets a copy of
that driver, with a clock buffer halfway on copy nets over 1.5 mm, and
the lane's trim cell goes. The sample domain's reset fan-out below the
reset synchronizer's test-mode mux is built again as a tree by location,
in place of the chains of buffers that the repairs had left. The ECO then
repairs setup in the functional mode, runs the place-and-route tool's own
routed repair, and mends the pins still over the slew limit
(``runs/closure_l12.rst``).

A last stage (``flow/route/route_last.tcl``) then takes what sign-off's
parasitics still showed on the layout of the repaired reset crossings. A
delay cell after the code tree's gate delays its gated branch, whose
quads took the group codes from the free branch with the capture clock
about 0.5 ns early. Each input port over the slew limit gets a buffer at
the first place in front of its pin where a cell can stand. For the AHB
and scan pins, which stand over the SRAM rows, that is the mouth of the
nearest gap between SRAMs, and the wire from the pin gets twice the
spacing. A clock net over the limit gets the strongest clock cell of its
driver's kind, and the reset tree's long links the tree's larger buffer.
Two rounds of sizing in place and hold repair, and the place-and-route
tool's routed repair, follow. Last, each register that still misses setup
in the functional mode takes its clock through a delay cell of its own
(useful skew), where its outputs keep 1.0 ns of slack and its delayed
clock stays no later than the latest register clock; lane 4's partial
products, whose sums come from registers 1.1 mm away, needed it. A cell
whose pin contact the router laid over the cell's own contact (rule ct.1_b
of the kit's DRC, which the router does not check) is mirrored in place
and its nets routed again (``runs/reset_crossings.rst``). ``make l12-route`` builds the layout, ``make l12-check``
and the other ``l12-`` targets run the checks on it, and ``make
l12-signoff`` runs the whole sign-off, the checks and the hand-off views.
