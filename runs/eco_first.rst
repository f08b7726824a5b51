First ECO for the late kit update
================================

The late kit update bans every drive of mux4, a2111oi and o2111ai, and
clkbuf_1 and clkinv_1, and raises the wire capacitance of met1 to met3 by
15%. This first ECO ran on the best routed database that existed before
closure: the routed layout of commit aca1579 (``scan_mode`` free in the
layout SDC, placement density 0.67), which holds 133,079 instances besides
fill, taps included. The RTL, constraints and flow scripts of the frozen
design stayed as they were, and the ECO wrote its own flow variant beside
the frozen one.

How the ECO works
-----------------

``make eco`` runs the kit update and then the ECO to GDS, in 133 s on 4
threads. The kit update finds the 12 banned cells by name in the kit's
Liberty, and writes the flow's platform and sign-off's three extraction
rule sets with every capacitance entry of met1 to met3 scaled by 1.15.

The ECO reads the frozen final database and extracts it with the scaled
rules at ss and ff. Each banned cell is then replaced by odb. A buffer or
inverter first takes a larger cell of its kind (clkbuf_2 on clock nets,
buf_2 elsewhere, clkinv_2). Where that cell finds no room at the old place,
it goes back there as the allowed cell of the old footprint (buf_1 or inv_1),
so that no frozen cell moves. Each a2111oi becomes nor3 and a21boi, and each
o2111ai becomes nand3 and o21bai, named after the cell they replace. Repair
then runs under the new capacitance with every unchanged cell locked, and
only the nets whose pins changed are rerouted.

Banned instances
----------------

.. list-table::
   :header-rows: 1

   * - Master
     - Frozen layout
     - After the ECO
     - Replaced by
   * - clkbuf_1
     - 972
     - 0
     - clkbuf_2 77, buf_2 328, buf_1 567 (125 of them in the clock tree)
   * - clkinv_1
     - 67
     - 0
     - clkinv_2 16, inv_1 51
   * - a2111oi_2
     - 7
     - 0
     - nor3_1 and a21boi_2
   * - o2111ai_1, o2111ai_2
     - 2, 2
     - 0
     - nand3_1 and o21bai_1 or o21bai_2
   * - mux4
     - 0
     - 0
     -

Timing
------

Sign-off's slack and electrical checks ran on both layouts with the scaled
rules (``--only slack,electrical`` on the frozen DEF, ``--only
timing,electrical,frozen`` on the ECO's). Both modes were timed at ss, tt
and ff. The read latches borrow, so their own setup check reads 0.000 in
both runs, and the figure that counts is the slack of the lane registers
behind them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, scaled rules
     - After the ECO
   * - Endpoints failing setup at ss, func and shift
     - 0
     - 0
   * - Endpoints failing hold at ff, func and shift
     - 0
     - 0
   * - Setup WNS at ss (lane 0 registers)
     - +0.186
     - +0.187
   * - Setup TNS at ss and ff
     - 0
     - 0
   * - Hold WNS at ff
     - +0.113
     - +0.129
   * - Hold WNS at ss
     - +0.255
     - +0.412
   * - Pins over the slew, capacitance or fanout limit
     - 0
     - 0

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  slack        48 of 48 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 506 s
   figures: period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.12897

The frozen layout already met timing under the new capacitance, as
*Timing of the closed layout with the kit update's wire capacitance* found,
so the repair had little to do. Setup repair found no endpoint to mend.
Hold repair added 36 buffers on ends that met the margin of 0.05 ns too
narrowly for the repair's own allowance for coupling, which raised the
worst hold at ff from +0.113 to +0.129 ns. The largest loss on one setup
endpoint at ss was 0.531 ns, on an AHB read data register that kept
4.24 ns.

Changes and routing
-------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - Banned cells changed in place
     - 1,039
   * - Banned cells removed, and cells added in their place
     - 11, 22
   * - Other cells added (36 hold buffers, 2 antenna diodes)
     - 38
   * - Frozen cells moved or resized besides the banned ones
     - 0
   * - Touched, besides the banned cells' replacements
     - 38 of 133,079 (0.03%), limit 5%

The wires of 2,091 nets were destroyed and routed again. The detailed
route went from 493 violations in its first iteration to none in the
fifth, and the antenna check found no net to mend. The routed netlist is
equal to the RTL with ``scan_en`` and ``scan_mode`` held at 0:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
   scan_en=0, scan_mode=0 ... boxes, compared at their pins alone: 5

What failed on the way
----------------------

On the layout before closure, the larger buffers and inverters were
legalised away from 546 of their places, and sign-off's frozen placement
check failed on each of them. That led to the fallback to the old
footprint. The first version of that fallback set the place before the
orientation, so that cells that had moved to a row of the other orientation
came back shifted by a row. They overlapped their neighbours, and the
router ended with 3,007 violations. Setting the orientation first cured it.

Hold repair at the flow's margin of 0.15 ns added 4,200 buffers to a layout
that already met hold, because that margin stands for wires still to be
routed. The ECO uses 0.05 ns on extracted wires. repair_design moved 27
neighbours to make room for a single buffer, so unchanged cells are now
locked from the first repair until the route is done.

Not checked
-----------

No mux4 is in this layout, so its replacement by three mux2 has not run.
The whole sign-off of the ECO's layout (DRC, LVS, antennas, routing, power
and IR among it) has not run. Figures that pass through an SRAM rest on its
typical-only model, so they are estimates.
