Post-route repair and row-end taps
==================================

Two changes to the layout flow showed the same weakness: the repairs run
on estimated wires before detailed routing, and nothing looked at the
routed block again. With taps added at the row ends and the SRAM clock
lead target raised to 1.2 ns (both below), the routed layout failed
sign-off's ``electrical`` and ``slack`` checks, which the layout before
them had passed:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 260 s
         fail slew/func/ss_100C_1v60: 8 pins over; worst scan_out[12] 2.699 ns (at most 0.75), hold32970/X 2.697 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst hold32970/X 146.9 fF (at most 81.49), hold28481/X 116.4 fF (at most 81.49)
   FAIL  slack        47 of 48 items passed, 261 s
         fail setup/func/ss_100C_1v60: -0.005305 ns (at least 0), u_tree.g_group[2].group_code[25]$_DFF_P_/Q to u_tree.g_group[2].quad_i[3][6]$_DFF_P_/D

Cause
-----

Each pin over the limits is a hold buffer that the repair after global
route put in front of a ``scan_out`` port, on the flop's side, so that it
drove the whole route to the south edge. In the flow's order that repair
fixes hold last, after the slew and load repair, so its buffers get no
slew repair of their own. The setup miss of 5 ps is a path of the code
tree whose wires came out longer than their estimate.

Fix
---

A repair stage now runs on the routed block, between detailed routing and
fill (``flow/route/post_route_repair.tcl``). It extracts the routed wires
with the rules that sign-off uses for the slow and fast corners, repairs
slew, load, fanout, setup and hold with a margin of 0.05 ns, locks every
cell that kept its master before legalisation, so that only new and
resized cells move, destroys the wires of the nets whose pins changed, and
routes those nets again. The round repeats until the extraction shows no
miss, three times at most. The procedures for the snapshot, the locking,
the rerouting and the antenna rounds are shared with the kit update's ECO.

The first version repaired with the unchanged cells already locked. The
timer then resized nothing and one setup path stayed at -0.033 ns through
three rounds. Locking after the repair lets it resize cells in place.

.. code-block:: text

   eco: round 1, routed and extracted
     setup wns -0.042 tns -0.123 failing 4
     hold  wns 0.134 tns 0.000 failing 0
     slew 8 capacitance 4 fanout 0
   repair: round 1 changed 127 cells (resized 32 moved 9 added 86)
   eco: round 2, routed and extracted
     setup wns -0.000 tns 0.000 failing 0
     hold  wns 0.139 tns 0.000 failing 0
     slew 0 capacitance 0 fanout 0

Sign-off on the repaired layout (``--only placement,slack,electrical,routing,antenna``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        48 of 48 items passed, 329 s
   PASS  routing      6 of 6 items passed, 483 s
   figures: ... period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.078038

Row-end taps
------------

The first whole sign-off attempt on the layout of commit 62257ea failed
``placement`` on one cell:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 240 s
         fail taps: 17.02 um (at most 15), from load_slew23606 at (867.56, 1512.32) to a tap; 1 cells are too far

The tap cells alternate between rows, 27.6 um apart in each row. Where a
row is cut by a halo, its last tap can stand up to 19 um from the cut, and
the tap distance counts only taps of the same row. The top row of the free
part of row N's band ends at row N's halo with its last tap at 851.92 um,
and a repair buffer landed at 867.56 um. The tap step now adds a tap at
every row end without one within 14 um, 697 taps in all, and the placement
check passes.

That run did not finish: its sign-off process was stopped by the kernel for
want of memory while another sign-off run shared the machine, after 18 of
its checks had passed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slew and load misses at ss
     - Setup slack (ns)
     - Hold slack (ns)
     - Placement
   * - 62257ea (lead 1.0 ns)
     - 0
     - 0.000
     - +0.116
     - 1 cell 17.02 um from a tap
   * - Row-end taps, lead 1.2 ns, no post-route repair
     - 8 slew, 4 load
     - -0.005
     - +0.078
     - pass
   * - The same with the post-route repair (a562851)
     - 0
     - 0.000
     - +0.078
     - pass

Slacks are sign-off's. A setup slack of 0.000 ns is the read latches'
own check while they borrow.
