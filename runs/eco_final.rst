ECO on the signed-off layout
============================

The ECO of *First ECO for the late kit update* ran again, unchanged, on the
layout that the whole sign-off of commit e1c04c5 signed off, inside the
same ``make signoff``: ``make eco``, the ECO's whole sign-off with
``--record``, ``make eco-checks`` and ``make handoff-eco``.

Banned instances
----------------

The signed-off layout holds many more clkbuf_1 than the layout of the first
ECO. 6,906 of them are hold buffers: this layout has 8,892 hold buffers in
all, against 731 on the layout of commit aca1579 (*Post-route repair and
row-end taps*). The row-end taps moved the placement, and the clock tree's
branches to the ring and to the pre-summer came out less evenly balanced,
which the hold repair paid for in buffers.

.. list-table::
   :header-rows: 1

   * - Master
     - Frozen layout
     - After the ECO
   * - clkbuf_1
     - 7,228
     - 0
   * - clkinv_1
     - 84
     - 0
   * - a2111oi_2
     - 5
     - 0
   * - o2111ai_1, o2111ai_2
     - 3, 1
     - 0
   * - mux4
     - 0
     - 0

``make eco-checks``:

.. code-block:: text

   eco_banned: pass, none of 12 banned cells among 255118 instances
   eco_touched: pass, 138 of 142189 instances touched (0.10%, limit 5%), besides 7339 for banned cells
   equivalence of the routed netlist: EQUIVALENT (exit 0), scan_en and scan_mode held at 0

Timing under the new capacitance
--------------------------------

Before the ECO, sign-off's ``slack`` check on the signed-off frozen layout
with the scaled rules (``--only slack``) found 8 endpoints failing at ss:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.052245 ns (at least 0), u_tree.g_group[4].group_code[7]$_DFF_P_/Q to u_tree.g_group[4].quad_q[0][6]$_DFF_P_/D; 8 of 42550 endpoints miss, by 0.202 ns in all

The layout of commit aca1579 had no failing endpoint under the same rules
(*Timing of the closed layout with the kit update's wire capacitance*), so
the margin that record found was lost with the hold buffers above. After
the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, kit rules
     - ECO, scaled rules
   * - Setup WNS at ss (ns)
     - 0.000 (latch borrow)
     - -0.101
   * - Setup TNS at ss (ns)
     - 0
     - -0.927 over 22 endpoints
   * - Setup at ff (ns)
     - 0.000 (latch borrow)
     - 0.000 (latch borrow)
   * - Hold at ss / ff (ns)
     - +0.183 / +0.078
     - +0.091 / +0.058
   * - Slew, capacitance, fanout misses
     - 0
     - 0
   * - Power on the workload (mW, estimate)
     - 194.5
     - 199.0
   * - Static drop VPWR / VGND
     - 0.247% / 0.144%
     - 0.247% / 0.144%

Every failing endpoint is a ``quad_i`` or ``quad_q`` register of the code
tree behind a ``group_code`` register, in the ring of full adders that
*Bullace-ACQ floorplan*, Open points, names as the paths with the least
margin for the kit update.

The ECO's whole sign-off:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 432 s
         fail setup/func/ss_100C_1v60: -0.10131 ns (at least 0), u_tree.g_group[3].group_code[23]$_DFF_P_/Q to u_tree.g_group[3].quad_q[2][6]$_DFF_P_/D; 22 of 42550 endpoints miss, by 0.9273 ns in all
   FAIL  frozen       4 of 5 items passed, 793 s
         fail listed: 2 frozen.except names that match no change: _088199_, _113350_
   PASS  drc          3 of 3 items passed, 2734 s
   PASS  lvs          10 of 10 items passed, 1865 s
   SIGNOFF FAIL bullace_acq_eco (not signed off): 28 passed; failed: frozen, slack

The frozen check held pins, pin order, outline and placement unchanged
(0 changes each). It failed only because the configuration still listed
two a2111oi cells of the layout of commit aca1579, whose cones the repairs
of the closed flow had rebuilt. Commit 26d021d lists the nine that the
signed-off layout has, and with that configuration sign-off's ``frozen``
check on the same ECO layout passes (``--only frozen``, 5 of 5 items).

Attempts on the setup miss
--------------------------

Four changes to the ECO's repair were tried on the signed-off layout. None
landed, and the ECO stays as committed.

1. Repair against the functional mode (``constraints/func.sdc``) in place
   of the layout SDC, with frozen cells free to change size in place before
   buffers were added. Under the functional constraints the ECO's own timer
   counted 59 failing endpoints before repair, against 141 under the layout
   SDC, which also times the scan enable at speed. Sign-off's ``slack`` and
   ``electrical`` checks passed on the result (48 of 48 and 19 of 19), but
   legalisation had pushed 116 unchanged frozen cells aside, and
   ``frozen`` failed on placement.
2. The same with every pushed frozen cell put back and locked, and sizing
   on its own ahead of the buffers. 36 cells were still pushed by later
   legalisation, and after putting them back the legality check stopped on
   resized frozen cells that overlapped their restored neighbours.
3. Further repair rounds on the routed, extracted wires, as the flow's own
   repair stage does. The ECO's timer went from -0.143 to -0.401 ns over two
   rounds, since each round put back the frozen cells that the last one had
   pushed and its buffers then moved further away.

4. Repair against the functional mode alone, with every frozen cell locked
   as committed, so that only buffers are added. Sign-off's ``slack`` check
   found -0.169 ns on 18 endpoints at ss (``--only slack``), a worse WNS
   than the committed ECO's -0.101 ns.

The miss stays in the pending list. A layout whose clock tree balances the
ring against the pre-summer as the layout of aca1579 did keeps the margin
that the ECO needs, so the next step is in the frozen flow's clock step,
not in the ECO.

Release run
-----------

``signoff run signoff/bullace_acq_eco.toml --release`` on the same ECO
layout, with the corrected exceptions and the bench of commit d6911a0:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 453 s
         fail setup/func/ss_100C_1v60: -0.10131 ns (at least 0), ...; 22 of 42550 endpoints miss, by 0.9273 ns in all [open: ...]
   PASS  frozen       5 of 5 items passed, 717 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bullace_acq_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults


The miss was later closed in the ECO itself, by a clock buffer on the code
tree's gated branch and sizing in place (*Closing the ECO's setup miss*).
