Timing closure of the twelve-lane derivative
============================================

Sign-off of layout 4 (``runs/signoff_l12.rst``, first attempt) failed
slack, clocks and electrical. The layouts below were built from it, each
with ``make l12-route`` (the flow's own run in ``build/l12``, or a copy of
an earlier run's placement in a scratch folder where the change begins
after placement) and judged with ``signoff run signoff/bullace_acq_l12.toml
--only slack,clocks,electrical`` on the routed DEF. All of them keep layout
4's floorplan and settings unless the row says otherwise. Figures are at
ss in the functional mode unless named; paths into the SRAMs rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup (endpoints, total)
     - Other slack
     - Clocks
     - Slew pins over 0.75 ns
   * - 4
     - first attempt
     - -0.876 ns (88, SRAM read addresses and ``csb1``)
     - recovery -0.039 ns (13), ``fe_acquired`` -0.008 ns
     - port skew 0.560 ns at ss; 4 clock pins at 199 ps at tt
     - 33 at ss
   * - 5
     - each lane's read command from registers beside its SRAM
       (``REGISTERED_READ``, doc/units.rst); netlist 126,195 cells
     - -1.379 ns (27, -8.49 ns), all code-tree quads
     - pass
     - pass (port skew 0.297 ns at ss, clock pins 137.8 ps at tt)
     - 38 at ss, 9 at tt
   * - 6
     - tree built on met3 and met4 at the extracted clock-wire figures
       (``CTS_CLOCK_LAYER_RC``); trim aimed at 0.6 ns of read slack; the
       routed ECO (clock port buffer, buffers on long detours, clock
       drivers sized up, setup repair in the functional mode)
     - -0.857 ns (40, -9.08 ns): config to row N's lanes, code tree,
       lanes' squaring, read enables
     - pass
     - pass
     - 13 at ss, 5 at tt
   * - 7
     - every repair holds ``scan_mode`` at 0; the ECO takes the buffers
       off the paths that still miss and buffers those nets again
     - -0.715 ns (29, -5.95 ns): code tree (``half_q`` to ``result_q``,
       group codes to quads), lanes' squaring, read enables
     - recovery -0.239 ns (4, from ``u_sample_reset`` to
       ``u_config.take_delay``)
     - pass
     - 22 at ss, none at tt or ff

   * - 8
     - met5 straps 75 um from the core's south edge (``PDN_MET5_OFFSET``);
       the ECO replaces banned cells and takes only links of buffer chains
       off paths that do not end at a reset
     - -0.521 ns (16, -3.06 ns): code tree (``sum_q`` to ``half_q``, group
       codes to quads), lanes' squaring
     - recovery -0.165 ns (21 pre-summer pointer resets from
       ``u_sample_reset``)
     - **port skew 0.752 ns at ss** (lane 8's ``peak_mag`` latest); clock
       pins 136.7 ps at tt
     - 36 at ss, none at tt or ff

Layout 7's DEF has MD5 b306af861ece05ddfac4d665515736fc (commit aaaac03).
Its whole sign-off (``signoff run signoff/bullace_acq_l12.toml --record``,
about 68 minutes) gave SIGNOFF FAIL with 26 checks passed: drc failed on two
markers of rule ct.1_b (an mcon 0.30 um long at (1,909.57, 866.49) um, where
a routed via overlaps a cell's own contact), slack and electrical were open
as in the row above, and clocks, LVS, equivalence, bench, gatesim, mutants
and coverage passed. Layout 8 was built at commit df79536 (DEF MD5
eb6b88eac28a7d1b93abc298d770b6d5); its flow ends at -1.051 ns (total
-13.8 ns) with ``scan_en`` free, its global route overflow was 10,830
tracks on 8,506 gcell edges, none short of raw tracks, and a check of its
GDS for mcon shapes over 0.17 um found none. Moving the straps changed the
placement, and with it the tree: in its own estimate at ss it spread over
5.74 to 7.05 ns (own limit 1.0 ns of skew), and lane 8's result registers
came 0.75 ns after the port registers' mean.

Of layout 7's own checks, floorplan, scan shift, four-state reset, gating,
skew on the tree and the long run passed, and straps and banned cells
failed (below).
Its flow ends at -0.813 ns (total -18.2 ns) in the layout constraints,
which leave ``scan_en`` free; global route overflow was 10,055 tracks on
7,397 gcell edges, none short of raw tracks; detailed route and the ECO's
routes ended with no violation.

SRAM read paths
---------------

On layout 4 the lanes of C1 stood up to 2 mm from their SRAMs (placement
trials in ``runs/floorplan_twelve_lanes.rst``), and each lane's window
between the read through the latches and the read address was negative
(lane 0: 0.096 ns behind the latch, -0.876 ns on the address). With the
read address and enable from registers beside the macro, the trim of
layout 5 measured every lane's read address at 4.50 to 6.23 ns and its
read behind the latches at 0.217 to 1.298 ns after repair (estimated
wires), and sign-off found no miss into or out of an SRAM from layout 5
on.

Clock tree
----------

The tree builder's own estimate on layout 5 was 4.12 to 4.28 ns of
insertion with 163 ps of skew; routed and extracted at ss the registers of
``clk_sample`` spread over 4.89 to 5.79 ns, with row N's lanes and compare
stage about 0.5 ns before the rest. Extracted at ss, the tree's top nets
came to 0.30 to 0.33 ohm/um against the platform's 0.157 for met3. Three
settings were tried on layout 5's placement:

- ``set_wire_rc -clock`` at the extracted figures left the tree as it was;
- ``set_max_transition -clock_path 0.25`` (on layout 4's placement) took the
  builder's estimated skew from 0.20 to 1.37 ns;
- met3 and met4 at the extracted figures (``CTS_CLOCK_LAYER_RC``) gave a
  tree of 3.86 to 4.08 ns by its own estimate that spread over 5.00 to
  5.72 ns routed, and the flow's slack after the routed repair went from
  -2.66 to -0.92 ns. Layouts 6 and 7 use it.

A routed ECO that put a delay cell in front of every branch whose registers
came over 0.15 ns before the median (418 branches on layout 5) narrowed the
spread to 5.29 to 6.02 ns but left the failing paths as they were, because
they launch late rather than capture early, and its drive-1 delay cells,
legalized up to 170 um away, slewed at 1.26 ns. It is not used.

What misses and why
-------------------

The setup misses of layout 7 lie inside the code tree and the lanes. The
code tree's quads sum products through chains of six full adders of about
1 ns each at ss, and its gated branch reaches them 0.5 to 0.6 ns before
the free branch reaches the group codes that start the paths. The lanes'
squaring pipeline (``parts_q`` to ``square_q``) takes 9.7 ns of data path at
ss. The read enables' next-cycle logic runs from the row's registered
window command through the address adder. The setup repairs after the
tree, after global route and in the ECO took these back only in part; the
last repair of the ECO reported that further steps gained less than they
cost.

The slew misses are the SRAM clocks' isolation buffers and the nets near
them: the trim hangs moved SRAM gates on the tree's top net, 2.8 mm long,
whose driver is already the largest inverter, and the ECO's sizing finds no
larger cell for it.

Trials on layout 7's routed database
------------------------------------

Two more ECO steps were tried on layout 7 after its repair, with the
flow's extraction, and on a trial layout with the met5 straps moved:

- Registers that still missed, and whose outputs had room, took a delay
  cell of their own in front of the clock pin (useful skew). On layout 7
  the estimated functional total fell from -16.2 to -1.9 ns (64 to 2
  ends), but the code tree's worst ends needed more than the largest cell
  (0.97 ns) and came out at -1.04 ns once routed; on the trial layout,
  where each delay was chosen against slacks that the earlier delays had
  already changed, 668 registers took a delay and setup fell to -4.24 ns.
  It is not used.
- Taking the buffers off every path that still misses, resets included,
  pulled the trial layout's reset fan-out from ``u_sample_reset`` to the
  pre-summer apart, and the repair left it 4.2 ns late (-0.84 to -4.24 ns
  in the functional mode). The ECO now leaves paths that end at a reset
  pin alone.

Own checks
----------

On layout 7 the straps check fails: the met5 straps at 45 um from the
core's south edge leave C2 without VGND, and the grid builder filled C2
with a VGND strap of its own (y = 1,541.90 um) that starts 122 um inside
the core's west edge. At 75 um (``PDN_MET5_OFFSET``) C2 holds one strap of
each net and the floorplan passes the check. The banned-cell check finds
one ``clkinv_1`` in layout 7's DEF, a load cell that the antenna repair
after global route took from the whole library; the ECO now replaces
banned cells first (``eco/replace_banned.tcl``).

Layout 9: the routed repair priced for period, and the tree's top nets
-----------------------------------------------------------------------

Layout 9 keeps layout 8's placement and tree and changes only the routed
ECO (``flow/route/route_eco.tcl``). Each step below was tried on layout 8's
repaired database (``5_2_repaired.odb``) in a scratch folder, with the ECO
alone run again, and judged with sign-off's slack, clocks and electrical.

The repairs before had stopped on their own price of area against period:
the ECO's last setup repair reported that further steps gained less than
they cost, with 26.7% of the core free and the functional mode 0.84 ns
short. The place-and-route tool's own routed repair, which repairs on
extracted wires and routes and extracts again after each round, was run
at the end of the ECO in the functional mode with 1% of period priced at
20% of area (``tools/routed_repair.tcl``). On that trial sign-off passed
setup (0.000 ns) and recovery, while port skew stayed at
0.751 ns and 26 pins were over the slew limit, most of them the SRAM
isolating buffers on the tree's top nets.

The SRAM trim moves each lane's gate up the trunk with its isolating buffer
left where it was first put, so the trunk nets carried wires to lanes across
the core: ``clknet_1_0_0_clk_sample`` (driver ``buf_16``, already the largest)
reached isolating buffers up to 1.4 mm away and slewed at 0.84 to 0.89 ns,
and ``clknet_3_0_0_clk_sample`` (``inv_16``) drove lane 11's buffer 2.4 mm
away. The ECO now gives each isolating buffer over 200 um away from a
trunk driver that has no larger size a copy of that driver, on the same
input and beside it (``eco_copy_driver``). The half of the tree below
``clknet_1_0_0_clk_sample`` then came earlier, and sign-off's port skew fell
to 0.333 ns with every clock check passing.

The ECO's extraction reads the top nets lighter than sign-off's
(``clknet_1_0_0_clk_sample`` of layout 8: 0.415 pF and 706 ohms against
0.483 pF and 885 ohms), so the ECO's repairs aim at 0.65 ns of slew
(``ROUTE_ECO_MAX_SLEW``). With both changes six pins stayed over the limit:
lane 11's copy net, 2.5 mm long, at 0.834 ns, and a ``buf_6`` driving
909 um to an ``inv_8`` at 0.825 ns, which every repair had missed because it
held ``scan_mode`` at 0, under which that net is not timed. A last pass of
the ECO, with ``scan_mode`` free, sizes up buffers and inverters that drive
pins still over the limit, and puts a clock buffer halfway along a clock net
whose driver has no larger size, taking out the SRAM trim's delay cell
of that lane so that its lead stays about where the trim put it.

Tried on the way and not kept:

- A port register whose clock came over 0.3 ns after the port registers'
  mean took its clock from a net higher up its own branch. Five registers
  moved, port skew fell only to 0.584 ns, and the moved registers saw clock
  edges of 297 ps at tt (limit 150 ps). The copies above made it
  unnecessary.
- The last pass sizing every gate that drove a pin over 0.65 ns, two steps
  up: a ``nand2_4`` in place of a ``nand2_1`` on the pre-summer's mask
  loaded that net so that setup failed by 1.93 ns, and the halfway clock
  buffer without taking out the trim cell left lane 11's reads behind the
  latches 0.20 ns short.
- Extraction with the kit's via resistances set on the cut layers: the
  router's extraction gave the same parasitics, byte for byte.
- ``repair_clock_tree -max_skew 0.4`` on the routed tree: its only round
  was undone, and the tree stayed as it was.
- The place-and-route tool's high effort from the tree on: the ECO's
  extracted setup with ``scan_en`` free came to -1.069 ns against -1.359 ns;
  it was not taken to sign-off.

The trial with all of the above (``6_final.def`` MD5 1f4f409e...) passed
electrical and clocks but left lane 11's reads behind the latches
0.021 ns short at ss on 4 endpoints (``g_hold[2].u_latch/Q`` to
``sum_word[0]``): the last pass had put the halfway clock buffer on lane
11's copy net after the routed repair, which had timed that lane with the
clock it had before.

The reset fan-out and the last misses
-------------------------------------

The runs below were each built with ``make l12-layout`` from the
committed files in ``build/l12`` (the flow from global route on, with
layout 8's placement and tree) and judged with ``signoff run
signoff/bullace_acq_l12.toml --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the routed ECO
     - Slack at sign-off
     - Clocks
     - Slew pins over 0.75 ns at ss
   * - A
     - slews mended before the routed repair as well as after it
     - setup met; recovery -0.117 ns on 14 pre-summer pointers
     - met (port skew 0.318 ns at ss)
     - 5: a buffer sized two steps up loaded its ``xnor2`` driver to
       1.004 ns
   * - B
     - the reset's fan-out rebuilt as a tree, its cells free; the slew
       pass sizes a driver only where that lowers the count of pins over
       the limit and leaves the total slack no worse
     - not run: the ECO's first repair sized the tree's cells down against
       estimated wires and strung up to 22 buffers along a branch, and the
       flow read recovery at -2.19 ns
     -
     -
   * - C
     - the tree's cells and nets kept as built
     - met, setup and recovery
     - met (port skew 0.318 ns at ss, 0.175 ns at tt, 0.127 ns at ff;
       clock pins 136.5 ps at tt)
     - 4, on the tree's top links of 1 to 2 mm (``eco_reset_1_1/A``
       1.294 ns at ss, 0.903 ns at tt)
   * - D
     - a repeater every 300 um on the tree's links
     - not run: the slew pass put a buffer halfway on a trunk net of the
       clock tree and then met a net left without a route, and the ECO
       stopped
     -
     -
   * - E
     - on a clock net with several loads the slew pass gives far SRAM
       isolating buffers copies of the driver; nets without a route are
       left
     - met (recovery -0.030 ns in the flow's own extraction)
     - met
     - 3: a net routed 1,573 um round an SRAM row after its halfway
       buffer (1.017 ns), and lane 11's copy net (0.867 ns, read under
       0.65 ns by the ECO's extraction)

The reset synchronizer's output reaches 1,051 reset pins through the
test-mode mux. The repairs before routing had built that net as chains of
up to 34 buffers and inverters, 9.1 ns at ss from the mux to the
pre-summer's pointers. The ECO now takes the 198 buffers and inverters
out and builds the fan-out again as a tree by location
(``ROUTE_ECO_RESET_TREE``): the pins are split in halves until a part holds
at most 24 within 200 um, a buffer stands in the middle of each part, links
longer than ``ROUTE_ECO_RESET_REACH`` get repeaters, and the repairs leave
the tree as built. The pins reached through an odd number of inverters
(all but one) hang below an inverter at the mux.

Layout 9 (run G, commit 67992ec, DEF MD5 0c98e4c6...) sets the reach to
500 um, after 300 um lengthened the tree's deepest branch (E), and puts a
clock buffer halfway on any copy net over 1,500 um when the copy is made
(``ROUTE_ECO_COPY_SPLIT``), so that the ECO's lighter extraction no longer
decides lane 11. A halfway buffer on a net with one load now stands
halfway along the route rather than halfway between the pins. The flow's
ECO ended the functional mode at 0.000 ns with two pins of the reset tree
over its own 0.65 ns aim (0.72 and 0.67 ns), and its whole sign-off gave
SIGNOFF PASS with 29 checks (``runs/signoff_l12.rst``):

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Layout 8
     - Layout 9
   * - Setup at ss, functional mode
     - -0.521 ns (16 endpoints)
     - 0.000 ns
   * - Recovery at ss
     - -0.165 ns (21 endpoints)
     - +1.207 ns, through the reset tree
   * - ``clk_sample`` port skew at ss
     - 0.752 ns
     - 0.334 ns
   * - Pins over the slew limit at ss
     - 36
     - 0
   * - Hold at ff
     - +0.144 ns
     - +0.145 ns

The own check's estimate of the tree, which layouts 8 and 9 share, still
spreads by 1.307 ns at ss, over the project's own 1.0 ns
(``make l12-skew``); its cause is in the next section. Routed, after the copies, and extracted with
sign-off's parasitics it spreads by 0.833 ns (``make skew-routed``).

The tree's spread and the bound on skew
---------------------------------------

The own skew check on the tree's database (``make l12-skew``) read
1.307 ns at ss on layouts 8 and 9, where the tree builder's own report
gave 4.22 to 4.42 ns of latency and 0.195 ns of skew. Measured the way the
check measures it, the tree as the builder left it (a snapshot before the
hooks that follow it) spread over only 4.32 to 4.59 ns. The spread comes
from the SRAM clocks. Each lane's gate is moved up the trunk and the trim
hangs its isolating buffer on a top trunk net, so the top nets gained
branches (``clkbuf_0_clk_sample`` from 2 loads to 4,
``clkbuf_1_0_0_clk_sample`` from 3 to 5). Replayed one step at a time on
the snapshot, the moves and the trim made every register 1.0 to 1.6 ns
later. In layout 9's database C1's units sit at about 5.85 ns and the
lanes and compare stages at 6.55 to 6.72 ns, with a few pre-summer groups
at the west end at 7.04 ns.

The tree builder takes a bound on skew, which it keeps with a reserve for
routing. At 0.4 ns it built another tree on the same placement: 1,741 leaf
buffers against 2,246, 0.238 ns by its own figures, and after the same
SRAM steps ``make l12-skew`` read 5.710 to 6.281 ns at ss (0.571 ns) and
0.316 ns at ff. A bound with leaves of at most 24 sinks was also built
(0.131 ns by its own figures), but its latency rose to 5.15 to 5.28 ns,
0.8 ns more, and it was taken no further.

The bounded tree changed what the routed ECO met, and each layout below was
judged with sign-off's ``slack``, ``clocks`` and ``electrical``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Slack
     - Clocks
     - Electrical
   * - 10
     - tree built to a 0.4 ns bound (commit 2d4e60a); the ECO passes over
       paths that end at an output port when it collects chained buffers
       (it stopped on one before)
     - setup -0.030 ns on one code tree quad, whose gated clock came
       1.02 ns before its launch
     - port skew 0.524 ns (``u_presum.g_entry[404]``, 5.331 ns against a
       mean of 5.855 ns); 3 clock pins at 158 ps at tt on a ``clkbuf_16``
       leaf with three loads on long wires
     - 4 pins, the reset tree's test-mode mux at drive 1 (1.002 ns)
   * - 11
     - the ECO sizes the driver of a net kept as built (the mux to
       ``mux2i_4``); the last routed repair gets its extra rounds for a
       closing miss
     - met
     - as layout 10
     - ``scan_out[10]`` at 0.752 ns, 487 um from a ``buf_4``, read under
       0.65 ns by the ECO's extraction
   * - 12
     - the ECO splits a clock leaf whose driver has no larger size, gives
       port-path registers over 0.45 ns ahead of the mean a clock buffer
       of their own (one), and sizes drivers of output ports over 0.5 ns
       (two) (commit 880f33a)
     - met
     - met
     - 1 pin, a link of the reset tree at 0.7545 ns
   * - 13
     - a size for a net kept as built pays when the pin itself comes down,
       and the reset tree's own buffers are sized in the last pass
     - met
     - met (port skew 0.460 ns at ss, clock pins 124.8 ps at tt)
     - met; the mux came to ``mux2i_2``, and the routed repair took
       other turns than on layout 12
   * - 14
     - as layout 12, with the reset tree's own buffers sized in the last
       pass alone (commit 7d37795)
     - met
     - met (port skew 0.462 ns at ss, clock pins 124.9 ps at tt)
     - met

A clean clone of 7d37795 rebuilt layout 14 byte for byte (DEF MD5
f021f6c6856bf6e64df86731a3229d71). Its own checks, with the parasitics of
its sign-off subset, passed but for one: the skew on the tree's database
passed (0.571 ns), and the routed tree, extracted with sign-off's
parasitics, spread over 5.577 to 6.777 ns at ss, 1.201 ns against the
limit of 1.0 ns (``make skew-routed``). Routed, C1's units came to about
5.8 ns and the lanes, compare stages and detector to 6.4 to 6.7 ns, so the
split that the bound removed from the estimate came back with the routed
top nets. The ninth layout's tree spreads by 0.833 ns routed, so it stays
the derivative's layout (a whole sign-off of layout 14, started from the
clean clone, was stopped at that point), and commits afb70a2 and 2ccfd15 take the bound
and the ECO steps of layouts 12 to 14 out again. The own check on the
tree's database stays a listed miss (``l12_tree_skew``).

Not tried
---------

Pipelining the code tree's adders or the lanes' squaring, which would
change latency.
