Bullace-ACQ integration notes
=============================

Bullace-ACQ is the long-preamble acquisition engine of the ranging chip,
hardened as one flat block, ``bullace_acq``, on sky130hd. It takes five
front-end samples a cycle at 99.84 MHz, reports each result on a 64-bit
valid/ready link to the timestamp unit and is configured over a 32-bit
AHB-Lite slave. Each of its five drift lanes owns one 512x32 SRAM
(``sky130_sram_2kbyte_1rw1r_32x512_8``). This note gives what the chip needs
to place, supply, time and test the block. The ports and registers are
defined in *Bullace-ACQ interface*, and every size of the floorplan is
derived in *Bullace-ACQ floorplan*.

Outline and pins
----------------

The die is 2,337.72 x 1,558.56 um (3.643 mm2, aspect 1.5). The core lies
10.12 um inside the east and west edges and 10.88 um inside the north and
south edges (*Bullace-ACQ floorplan*, Outline). Coordinates in this note are
taken from the die's south-west corner with the block unrotated.

Three SRAMs stand in a row near the south edge and two at the east end of the
north edge. The logic fills channel C1 between the two rows (y 480.00 to
1,078.46 um) and the free west part of the north row's band. Signals are
routed on met1 to met4. On met5 the block has its supply straps and nothing
else, and its LEF obstructs met5 only under those straps.

The ports sit on the edges that face their partners:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layer
   * - West
     - ``fe_*``, ``clk_sample``, ``rst_sample_n``
     - level with C1, y 480.00 to 1,078.46 um
     - met3
   * - East
     - ``nb_*``, ``res_*``
     - level with C1, y 480.00 to 1,078.46 um
     - met3
   * - North
     - ``h*``, ``clk_fabric``, ``rst_fabric_n``
     - first quarter of the edge, x 10.12 to 584.43 um
     - met2
   * - South
     - ``scan_*``
     - whole edge
     - met2

The flow places each pin within its span, and the LEF of the hand-off gives
the exact places. The front end's retiming flops sit about 2 mm
from the west edge, which is why ``fe_*`` leave most of the cycle to the
chip.

Ports and budgets
-----------------

Budgets are the delay outside the block, given as set in the SDC and locked
in the sign-off limits. They count from the mean arrival of the clock at the
block's registers, not from the clock pin, so they hold as stated when the
chip's clock tree is balanced against the block's own insertion delay. In
the functional mode:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay min / max (ns)
     - Output delay min / max (ns)
     - Driver
     - Load
   * - Front end
     - ``fe_sample`` in, ``fe_agc_hold`` and ``fe_acquired`` out
     - ``clk_sample``
     - 0.1 / 6.5
     - 0.0 / 6.5
     - ``sky130_fd_sc_hd__buf_4``
     - 20 fF
   * - Narrowband modem and result link
     - ``nb_start``, ``nb_offset`` and ``res_ready`` in, ``res_valid`` and
       ``res_data`` out
     - ``clk_sample``
     - 0.1 / 4.0
     - 0.0 / 4.0
     - ``sky130_fd_sc_hd__buf_4``
     - 20 fF
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata`` and
       ``hready`` in, ``hreadyout``, ``hrdata`` and ``hresp`` out
     - ``clk_fabric``
     - 0.1 / 9.0
     - 0.0 / 9.0
     - ``sky130_fd_sc_hd__buf_4``
     - 20 fF
   * - Fabric reset
     - ``rst_fabric_n``
     - ``clk_fabric``
     - 0.1 / 4.0
     -
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - Sample reset
     - ``rst_sample_n``
     - asynchronous
     -
     -
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - Scan, chains 0 to 14, and the test controls
     - ``scan_in[14:0]``, ``scan_en`` and ``scan_mode`` in,
       ``scan_out[14:0]`` out
     - ``clk_sample``
     - 0.1 / 4.0
     - 0.0 / 4.0
     - ``sky130_fd_sc_hd__buf_4``
     - 20 fF
   * - Scan, chain 15
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``clk_fabric``
     - 0.1 / 4.0
     - 0.0 / 4.0
     - ``sky130_fd_sc_hd__buf_4``
     - 20 fF
   * - Clocks
     - ``clk_sample``, ``clk_fabric``
     -
     -
     -
     - ``sky130_fd_sc_hd__buf_4``
     -

In scan shift mode the front-end and AHB budgets drop to 4.0 ns against the
40 ns shift period, and the others stay as above. Every functional output
leaves a register, and the front-end, modem and result registers sit at
their pins (*Bullace-ACQ specification*, Timing budgets). ``rst_fabric_n``
does not count as an ``h*`` port and keeps the 4.0 ns budget of the other
ports, not the AHB's 9.0 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_sample``
     - 10.016 ns (99.84 MHz)
     - 40 ns (25 MHz)
     - 0.3 ns
     - 0.05 ns
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns

The two clocks are unrelated and may have any phase. The chip must not time
them against each other. The block is timed with 5% on-chip variation
on cells and wires, and 10% on the SRAMs.

``rst_sample_n`` is active low and asynchronous. It may be asserted and
released at any time. It clears the sample domain at once and is released
there through a two-flop reset synchronizer. The fabric domain catches it in
a reset synchronizer of its own, which holds a pulse of any width, and passes
that through two more flops, so fabric logic sees assertion and release only
at ``clk_fabric`` edges. STATUS.SAMPLE_RESET rises two ``clk_fabric`` edges
after the pin falls and falls four edges after it rises, each time or one
edge later where a synchronizer flop resolves late.
``nb_start`` is ignored at the first four rising edges of ``clk_sample``
after ``rst_sample_n`` rises and taken from the fifth.

``rst_fabric_n`` is the AHB reset. It resets the fabric registers directly
and must therefore be released in step with ``clk_fabric`` within its budget
above, as an AHB system does for every slave, and it is timed for recovery
and removal. It clears no register of the sample domain, which sees a fabric
reset only as the enable and the window request falling through their
synchronizers. The effects of each reset are tabled in *Bullace-ACQ
interface*, Resets. Neither reset clears the SRAM banks.

``clk_sample`` may stop while the engine is idle. Window reads then end by
the time-out, and STATUS.RUNNING keeps its last value.

Every crossing between the domains lies inside the block:

.. list-table::
   :header-rows: 1

   * - Signals
     - Scheme
   * - Enable, window request, running and busy status, result toggle,
       window acknowledge
     - two-flop synchronizer
   * - Configuration copy, window lane and lag, result word, noise floor,
       lane offsets, window answer
     - held word, taken on a qualifier that has passed a synchronizer in the
       receiving domain. None of these words has a reset. The configuration
       is copied from a held copy that changes only after the enable sent to
       the sample domain has been low for four ``clk_fabric`` cycles clear of
       the fabric reset.
   * - ``rst_sample_n`` into the sample domain
     - reset synchronizer
   * - ``rst_sample_n`` into the fabric domain
     - reset synchronizer and two more flops, none cleared by the fabric
       reset

Each crossing is bounded by one period of the capturing clock, with clock
latency ignored and hold not checked, and the same bound of one
``clk_sample`` period applies from the ``rst_sample_n`` pin. The chip needs
nothing for these paths beyond treating the clocks as unrelated, but see
Hand-off views for how the timing views show the two resets.

SRAM clock lead
---------------

Each lane reads its SRAM in half a cycle. The macro launches the read word
after the falling edge of its clock, 32 read latches (transparent while the
SRAM clock is low) hold it, and the lane's registers take it at the next
rising edge. To give that read more time, the clock step builds each SRAM's
clocks (``clk0``, ``clk1`` and the latches' ``GATE_N``, all on the lane's
SRAM clock gate) to arrive before the lane's registers. The full-cycle read
address and write paths pay for the lead. The target is 1.2 ns at the slow
corner, because after routing the slack behind the latches and the read
address setup balanced at 1.0 to 1.4 ns, lane by lane (*SRAM read and write
margins*, What the spread of the lead costs). The step moves each SRAM gate
to the level of the ``clk_sample`` trunk whose arrival lies nearest the
target. A trunk level is 0.2 to 0.5 ns at ss, which leaves the lead within a
few tenths of a nanosecond of the target. The lead is built inside the block
and asks nothing of the chip's clock.

The lead of a lane is the mean clock arrival at its registers less the
latest arrival at its SRAM's clock pins (``make skew`` counts the read
latches' ``GATE_N`` with them). It is measured in three places:

* ``make skew``, one of the project's own checks, on the layout after the
  clock tree with estimated wires, at ss and ff. It fails when a lane's lead
  is not above zero, or when the skew among a clock's registers or within a
  gated branch exceeds 1.0 ns.
* ``make sram-paths``, on the routed layout with the parasitics of the last
  sign-off run (or its own extraction when the layout is newer), at ss and
  ff. Beside the lead it reports each latch's borrow, the slack behind the
  latches, the read address setup and the write setup and hold, and it fails
  on a negative slack behind the latches or at either full-cycle port. It is
  run by hand, since ``make signoff`` does not call it.
* ``make skew-routed``, the check of ``make skew`` on a routed layout with
  the parasitics of a sign-off run (``SKEW_ROUTED_DEF``,
  ``SKEW_ROUTED_SPEF_DIR``), at ss and ff. It also fails when the SPEF is
  missing or cannot be parsed, or leaves a net with a load without wires.
  Routed, ``clk0`` can arrive up to 0.09 ns after ``clk1``, so it prints
  the lead to ``clk1`` alone as well. It is run by hand too.

Sign-off's worst setup slack reads 0 on the SRAM read into the latches,
because a borrowing latch reports its own check at zero and hands
the borrowed time on. The read's real margin is the slack behind the
latches. On the routed layouts, with the parasitics that sign-off
extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO
   * - Lead at ss, lanes 0 to 4
     - 0.96 to 1.54 ns (lane 1 to lane 0)
     - 0.96 to 1.71 ns (lane 1 to lane 0)
   * - Lead at ff, lanes 0 to 4
     - 0.35 to 0.57 ns
     - 0.34 to 0.63 ns
   * - Worst slack behind the read latches at ss
     - 0.397 ns (lane 2)
     - 0.393 ns (lane 2)
   * - Worst read address setup at ss
     - 0.275 ns (lane 0)
     - 0.029 ns (lane 0)

On the ECO's layout the higher wire capacitance delays lane 0's registers
by 0.39 ns at ss, but its SRAM clock, which lies on a shorter branch, by
only 0.25 ns. Lane 0's lead therefore grows to 1.71 ns, and its read
address keeps 0.029 ns, the thinnest SRAM margin of either layout and an
estimate like every figure through the macro. The other lanes' leads move
by 0.04 ns at most. ``make skew-routed`` and ``make sram-paths`` measured
the ECO with its DEF (``SKEW_ROUTED_DEF``, ``SRAM_PATHS_DEF``), the
parasitics of its sign-off run (``SKEW_ROUTED_SPEF_DIR``,
``SRAM_PATHS_SPEF_DIR``) and the updated kit's platform
(``SKEW_ROUTED_PLATFORM``). Both layouts pass ``make skew-routed`` at ss
and ff, with a ``clk_sample`` skew of 0.644 ns (frozen) and 0.786 ns (ECO)
at ss (*Clock skew and SRAM clock lead on the routed layouts*).

Typical-only SRAM model
~~~~~~~~~~~~~~~~~~~~~~~

The macro has only a typical Liberty (``TT_1p8V_25C``), which the block uses
at all three corners with a derate of 10%, twice that of the cells. Every
SRAM figure in this note (the read and write margins, the lead's effect and
the SRAMs' 8 mW each in power and drop) is therefore an estimate, as is any
SRAM path inside the timing views. The macro also lets its read word go soon
after the next rising edge of ``clk1``, which its
Liberty does not show. The latches close on that same edge, 0.02 to 0.22 ns
after ``clk1`` at ss (*SRAM read and write margins*, Checks and what is not
checked), and nothing in the macro's views can be held against that
figure. It is unchecked.

Supplies and grid
-----------------

The block has one supply pair, VPWR and VGND at 1.8 V. The SRAMs'
``vccd1`` and ``vssd1`` are joined to them inside the block, and the chip
sees no separate SRAM supply. The grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - every row
   * - met4
     - north to south
     - 1.6 um
     - each net every 54.4 um, VPWR and VGND 27.2 um apart
   * - met5
     - east to west
     - 3.2 um
     - each net every 180 um, VPWR and VGND 90 um apart

A macro grid joins each SRAM's met4 supply pins to the met5 straps that
cross it. The met5 straps are the block's only supply pins, and the block is
fed from met5 alone. They run across the core from x 10.12 to 2,327.60 um,
centred at these heights:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (um)
   * - VGND
     - 55.88 + 180 n, n = 0 to 8 (55.88 to 1,495.88)
   * - VPWR
     - 145.88 + 180 n, n = 0 to 7 (145.88 to 1,405.88)

180 um a net is the chip's met5 pitch as we assume it. The chip's met5 VPWR
and VGND straps must land on these, same net on same line, which leaves the
block's vertical place in the chip free only in steps of 180 um.

The static drop limit is 3% of the supply per rail (54 mV). Sign-off feeds
the block over its met5 pins and reports its own drop, from the straps down
to the cells, at the power of the workload run (functional mode, typical
corner, 8 mW counted for each SRAM). The chip's drop down to the block's
straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO
     - Limit
   * - Power on the workload run
     - 194.5 mW
     - 199.0 mW
     -
   * - Static drop, VPWR
     - 0.247%
     - 0.247%
     - 3%
   * - Static drop, VGND
     - 0.144%
     - 0.144%
     - 3%

Test
----

Every flop is a mux-D scan flop, and 16 chains are stitched by placement,
chain i from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk_sample``
     - 1,330 or 1,331
   * - 15
     - ``clk_fabric``
     - 610

No chain mixes clock domains or needs a lockup latch, and no chain ends on
a synchronizer's first stage. The SRAMs and their read latches are
not scanned. ``scan_out[i]`` is driven from chain i's last flop through a
buffer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - as in Clocks and resets
   * - Scan shift
     - 1
     - 1
     - both at 40 ns (25 MHz)

``scan_en`` selects shift at every scan flop through a three-level buffer
tree and opens every clock gate. ``scan_mode`` opens every clock gate too,
holds every SRAM deselected and bypasses both reset synchronizers, so that
in test both resets act straight from their pins. Both must be 0 in
functional operation. Capture, with ``scan_mode`` at 1 and ``scan_en`` at
0, has no timing mode of its own. Both controls are held constant in each
signed-off mode. The timing of their own transitions is checked only by the
layout's constraints, which time ``scan_en`` against ``clk_sample`` with
the 4.0 ns budget and leave ``scan_mode`` untimed.

``make scan-shift`` simulates a shift through every chain of the netlist
written from the placed layout. The chains of the routed layout and of the
ECO's layout, after the repairs that followed placement, have no shift
check of their own.

Hand-off views
--------------

``make signoff`` builds the layout to GDS where it is missing or out of
date, runs the whole sign-off, the project's own checks and
``make handoff``, and then does the same for the ECO. The frozen design's
views go to ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written from
     - Checked by
   * - GDS
     - ``bullace_acq.gds``
     - the flow's merged GDS, with the pin shapes copied onto the drawing
       datatype so that the DRC deck counts them as metal
     - sign-off's ``drc`` (the kit's deck) and ``lvs`` (every pin of every
       instance on the database's net), both after holding the GDS to the
       routed database
   * - LEF
     - ``bullace_acq.lef``
     - an abstract of the routed DEF, with pins, antenna data and
       obstructions
     - no check of its own
   * - Liberty
     - ``bullace_acq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - a timing model of the routed DEF for each corner (ss_100C_1v60,
       tt_025C_1v80, ff_n40C_1v95), each in a session of its own with only
       that corner's cells, that corner's SPEF and ``func.sdc`` loaded, and
       without port drivers
     - no check of its own
   * - Netlist
     - ``bullace_acq.v``
     - the routed DEF, every instance (tap, fill and decap cells included)
       without supply pins
     - no check of the file itself. Sign-off's ``equiv`` (against the
       synthesized netlist), ``rtl`` (against the RTL), ``gatesim``,
       ``structure`` and ``crossings`` judge the netlist that sign-off writes
       from the same DEF.
   * - SPEF
     - ``ss_100C_1v60.spef``, ``tt_025C_1v80.spef``, ``ff_n40C_1v95.spef``
     - sign-off's own extraction of the routed layout, with the kit's max,
       nominal and min rules
     - sign-off's ``parasitics`` (every loaded net annotated). Sign-off's
       ``slack``, ``clocks`` and ``electrical`` timed with these files.
   * - SDC
     - ``func.sdc`` and the files it reads (``clocks.sdc``, ``block.sdc``,
       ``ports_*.sdc``, ``derates.sdc``, ``macros.sdc``, ``crossings.sdc``)
     - the committed constraints, unchanged
     - sign-off's ``sdc``, ``constrained`` and ``exceptions``, in the
       functional and the shift mode

Sign-off also judges the routed layout that all the views come from, with
its ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``
and ``ir`` checks. ``make handoff`` copies the SPEF of the last sign-off
run. The timing views therefore come from the signed-off SPEF only when the
hand-off follows the sign-off run on the same layout, as it does in
``make signoff``. The SDC files of both modes are copied.

The Liberty views describe the functional mode, with ``scan_en`` and
``scan_mode`` held at 0, and no view models the shift mode. The block's own
insertion delay is in them as clock tree paths of each clock pin. They are
written without drivers because the model would otherwise count the driving
cell into every arc, and the chip's own drivers come on top.
The frozen design's slow view gives ``clk_sample`` a ``minimum_period`` of
9.770 ns, against the 10.016 ns period (views of the layout with DEF MD5
f77f1fbf..., written by ``make handoff`` after its whole sign-off).

The model leaves out exceptions that name ``-to`` or ``-through`` points,
and therefore does not carry the block's bounds on the reset paths.
``rst_fabric_n`` shows setup and hold checks against ``clk_fabric`` alone,
its budget, since it clears no register of the sample domain.
``rst_sample_n`` shows setup checks against both clocks, because it clears
a reset synchronizer in each domain. The chip should give its paths the
block's own treatment, one ``clk_sample`` period from the pin and no hold
check.

``block.sdc`` sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which sets the budgets from the mean clock arrival, and a tool that reads
these SDC files elsewhere needs that file too.

The ECO's views
~~~~~~~~~~~~~~~

The ECO takes the frozen routed block onto the updated kit, which raises the
capacitance of met1 to met3 by 15% and bans every drive of mux4, a2111oi
and o2111ai, and clkbuf_1 and clkinv_1. ``make handoff-eco`` writes the same
set of views into ``build/eco/handoff``, with these differences:

* The technology and cell LEFs are read from the updated kit's platform.
* Each corner's SPEF is extracted by the hand-off step itself from the ECO's
  routed database, with the kit's max, nominal and min rules scaled for the
  new capacitance, and the Liberty views are written from those files.
* The SDC of the shift mode (``shift.sdc``) is included.

The ECO changes the block's inside in three ways that a chip team may meet
in its views. A clock buffer (``eco_tree_clock_delay*``) after the code
tree's clock gate delays the tree's gated branch by about 0.14 ns at ss and
0.05 ns at ff. The branch clocks only the tree's registers, and the one of
them that takes a port is the first flop of the chain from ``scan_in[9]``,
whose capture moves by the same delay within that port's budget. No other
port register is on that branch. Cells on paths that missed setup under the
new capacitance are sized up where the larger drive fits at the same origin,
and hold buffers pad the paths that the clock buffer made shorter in hold.

``make signoff-eco`` runs the whole sign-off on the ECO's layout with its
own configuration, which gives the three corners the scaled extraction rules
and holds the pins, their order, the outline and the placement to the frozen
layout (the nine a2111oi and o2111ai cells that became two cells each
excepted). The GDS, the netlist and the layout are checked as for the
frozen design. Sign-off
extracts its own parasitics with the same scaled rules. The ECO's SPEF files
and the Liberty views written from them are therefore not the files that
sign-off timed, and they have no check of their own. ``make eco-checks``
adds three checks of the ECO's routed DEF: no banned cell is left, fewer
than 5% of the frozen instances are touched besides the banned cells'
replacements, and the netlist written from it is equal to the RTL with
``scan_en`` and ``scan_mode`` held at 0. The project's own checks
(floorplan, scan shift, clock gating, straps, skew and lead) do not run on
the ECO's layout.

A chip on the updated kit takes the ECO's views, and one on the original kit
takes the frozen design's. The sign-off figures of both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO
   * - Worst setup slack, both modes, every corner
     - 0.000 ns (the read latches borrowing)
     - 0.000 ns (the read latches borrowing)
   * - Worst hold slack
     - +0.078 ns
     - +0.054 ns
   * - Port skew of ``clk_sample`` at ss (at most 0.5 ns)
     - 0.385 ns
     - 0.482 ns

The frozen design's figures come from the whole sign-off of commit e1c04c5,
which the run of commit da1bcc8 repeated on the same layout. The ECO's come
from its whole sign-off in the run of commit da1bcc8 (*Closing the ECO's
setup miss*). Both configurations gave SIGNOFF PASS.

Twelve-lane derivative
----------------------

``bullace_acq_l12`` has exactly the ports, clocks, resets, modes and budgets
of ``bullace_acq`` above, and is built on the updated kit. Its ninth
layout, built at commit 67992ec, gave SIGNOFF PASS in the whole sign-off
(*Bullace-ACQ floorplan*, *Twelve-lane derivative*, and the run record of
its sign-off in ``runs/``). The figures below are of that layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
   * - Outline
     - 3,219.54 x 2,146.08 um (6.909 mm2), twelve SRAMs in three rows of
       four, flush with the east edge
   * - Pins
     - the same edges and spans as the five-lane block: front end and sample
       clock on the west edge and result link on the east edge, both level
       with C1, the AHB group at the west quarter of the north edge, scan
       on the south edge
   * - Grid
     - met5 straps 3.2 um wide, each net every 180 um, starting 75 um from
       the core's south edge (45 um in the five-lane block)
   * - SRAM clock lead, routed, sign-off's parasitics
     - 0.962 to 2.768 ns at ss and 0.389 to 1.045 ns at ff (``make
       skew-routed``); every lane's read behind the latches (0.170 ns at
       least at ss), read address and write port positive at both corners
       (``make sram-paths``, an estimate). The read address and enable come
       from registers beside each SRAM. Lane 11's SRAM clock runs through a
       copy of its trunk driver and two clock buffers along its 2.5 mm
       net, in place of its trim cell.
   * - Clock insertion, routed, clk_sample
     - 5.07 to 5.90 ns at ss, 1.83 to 2.14 ns at ff
   * - Static IR drop, 8 mW a SRAM
     - 0.257% (VPWR), 0.225% (VGND), estimates
   * - Power on the workload (tt)
     - 365.8 mW (estimate)

``make l12-handoff`` writes the same views as ``make handoff-eco`` for the
derivative into ``build/l12/handoff``: GDS, abstract LEF, netlist, Liberty
for ss, tt and ff each in a session of its own, SPEF under the scaled
rules, and the SDC of both modes.
