Closing the ECO's setup miss
============================

The ECO of *ECO on the signed-off layout* left 22 code tree endpoints 0.101
ns short of setup at ss under the kit update's capacitance. Every run below
starts from the signed-off frozen layout of commit e1c04c5, and each was
judged by sign-off's ``slack`` and ``electrical`` checks (``--only``), on
wires that sign-off extracted with the scaled rules.

Cause
-----

The failing paths start at a ``group_code`` register, the code tree's own
copy of its code elements, and end at a ``quad_i`` or ``quad_q`` register
of the tree's first adder stage. The copies run on the free sample clock and
the quads on the tree's gated clock, whose branch is much shorter. On the
worst path the launch clock arrived at 5.108 ns and the capture clock at
4.116 ns (ss), so the path lost 1 ns to skew before its 7.9 ns of logic.

.. code-block:: text

   clkbuf_leaf_60_clk_sample/X (clkbuf_8)          5.107 ^   launch, group_code[23]
   u_tree.u_gate.u_cell/GCLK (sdlclkp_2)          12.214 ^   capture, through the tree's gate
   clkbuf_leaf_51__000493_/X (clkbuf_8)           14.130 ^   quad_q[2][6]
   slack (VIOLATED)                               -0.101

Paths into and out of the tree's gated registers had room on every other
side: at least 0.273 ns of setup into them from registers other than the
code copies, 6.68 ns out of them, and at least 0.137 ns of hold into them
at ff (scan entries). Paths inside the gated branch do not change if the
whole branch moves.

Fix
---

The ECO now puts one clock buffer after the tree's gate
(``eco_tree_clock_delay*``), which delays the whole gated branch. A static
trial on the ECO layout, without wires on the new net, gave these delays
and slacks:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay at ss / ff (ns)
     - Code paths, setup at ss (ns)
     - Hold into the tree at ff (ns)
   * - none
     - 0 / 0
     - -0.101
     - +0.137
   * - clkbuf_2
     - 0.142 / 0.053
     - +0.027
     - +0.084
   * - clkdlybuf4s15_1
     - 0.354 / 0.127
     - +0.219
     - +0.010

Two more steps followed from the runs:

* With the delay in, the pre-summer's paths from ``ps_valid`` missed by up
  to 0.043 ns at ss (4 endpoints). Buffering cannot mend them and sizing
  that pushes neighbours aside breaks the frozen placement, so the ECO sizes
  a cell on a failing path up only where the larger drive fits at the same
  origin in the space that the fillers left (``eco/size_in_place.tcl``).
  A trial of that sizing alone, with no clock buffer, on the ECO layout of
  e1c04c5 took the worst slack from -0.101 ns on 22 endpoints to -0.058 ns
  on one, so the clock buffer stays.
* The hold repair's margin went from 0.05 to 0.1 ns, because at 0.05 one
  scan entry of the tree missed hold at ff by 0.022 ns in sign-off once the
  clock nets were routed again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Sized in place
     - Hold buffers
     - Touched, besides the banned cells
   * - ECO of e1c04c5 (*ECO on the signed-off layout*)
     - -0.101, 22 endpoints
     - +0.058
     - 0
     - 136
     - 138 (0.10%)
   * - A: clkdlybuf4s15_1, hold margin 0.05
     - -0.043, 4 endpoints (pre-summer)
     - -0.022, 1 endpoint
     - 0
     - 512
     - not counted
   * - B: clkdlybuf4s15_1, sizing, hold margin 0.1
     - 0.000 (latch borrow)
     - +0.004
     - 422
     - 2,906
     - not counted
   * - C: clkbuf_2, sizing, hold margin 0.1 (commit da1bcc8)
     - 0.000 (latch borrow)
     - +0.054
     - 476
     - 2,847
     - 3,327 (2.34%)

Runs A and B also passed sign-off's ``frozen`` check, and every run passed
``electrical``. In run C (``--only slack,electrical,frozen``, all three
passed) the least setup slack at ss outside the SRAM read latches was +0.029
ns, at an SRAM's ``csb1`` pin (an estimate, since the SRAM model is typical
only), then +0.049 ns on the pre-summer and +0.086 ns on the code tree. The
least hold slack, +0.054 ns at ff, is on the modem's ``nb_offset`` inputs.

Most of the hold buffers pad endpoints that met hold by less than the
margin, among them the scan entries into the tree that the clock buffer
moved, and not endpoints that failed. The ECO's own timer, which uses the
layout SDC with the scan enable timed at speed, still reads -0.358 ns of
setup on that SDC's own paths (the scan enable and the fabric reset's
recovery), which sign-off's two modes do not time that way.

``make eco-checks`` on run C:

.. code-block:: text

   eco_banned: pass, none of 12 banned cells among 256338 instances
   eco_touched: pass, 3327 of 142189 instances touched (2.34%, limit 5%), besides 7339 for banned cells
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
da1bcc8 rebuilt the frozen layout, made the ECO (the same ``6_final.def``
as run C, MD5 ``e50d1779...``), and ran the ECO's whole sign-off,
``make eco-checks`` and ``make handoff-eco``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 398 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  frozen       5 of 5 items passed, 664 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  lvs          10 of 10 items passed, 1522 s
   figures: ... cell_area_um2=1.2549e+06 wire_length_um=4.596e+06 power_mw=200.13 period_ns=10.016
            setup_slack_ns=0 hold_slack_ns=0.054053 ...
   SIGNOFF PASS bullace_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_banned: pass, none of 12 banned cells among 256338 instances
   eco_touched: pass, 3327 of 142189 instances touched (2.34%, limit 5%), besides 7339 for banned cells

Before and after, under the kit update's capacitance:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, scaled rules
     - ECO
   * - Banned instances (clkbuf_1, clkinv_1, a2111oi_2, o2111ai_1, o2111ai_2, mux4)
     - 7,228, 84, 5, 3, 1, 0
     - 0
   * - Setup at ss: WNS, TNS, failing endpoints
     - -0.052 ns, 8 endpoints (*ECO on the signed-off layout*)
     - 0.000 ns (latch borrow), 0, none
   * - Setup at ff
     - 0.000 ns (latch borrow)
     - 0.000 ns (latch borrow)
   * - Hold at ss / tt / ff
     - +0.183 / +0.107 / +0.078 ns (kit rules)
     - +0.072 / +0.065 / +0.054 ns
   * - Slew, capacitance and fanout misses
     - 0 (kit rules)
     - 0
   * - Port skew at ss, ``clk_sample``
     - 0.385 ns (kit rules)
     - 0.482 ns (at most 0.5)
   * - Power on the workload, tt (estimate)
     - 194.5 mW
     - 200.1 mW
   * - Static drop VPWR / VGND
     - 0.247% / 0.144%
     - 0.247% / 0.144%
   * - Instances touched besides the banned cells' replacements
     -
     - 3,327 of 142,189 (2.34%): 2,851 added, 476 resized, none moved or
       removed; the replacements took 7,339 more

The port skew came within 0.018 ns of its limit. Its register is
``u_result.res_data[9]`` in both layouts, whose clock arrives 0.482 ns
after the mean of the port registers at ss in the ECO (4.904 against
4.422 ns), and 0.385 ns after it in the frozen layout on the kit's rules.
The rise was not split between the raised capacitance and the replaced
clkbuf_1 cells of the clock tree.

Release run
-----------

``signoff run signoff/bullace_acq_eco.toml --release`` ran afterwards on
the same ECO layout, from a checkout of commit 51dec77 with the recorded
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 331 s
   PASS  frozen       5 of 5 items passed, 560 s
   PASS  drc          3 of 3 items passed, 2075 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bullace_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
