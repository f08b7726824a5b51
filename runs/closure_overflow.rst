Global route overflow
=====================

Global routing of the frozen RTL's layout ends with a few dozen gcell edges
one or two tracks over the capacity that the layer adjustments leave
(45% of met1, 35% of met2 and 10% of met3 and met4 held back for the
detailed router). No edge is short of its raw tracks, and detailed routing
finishes with 0 violations in every run below. The ECO's incremental
routing will land in these places, so each run tried to take the count to
0 by removing a cause.

Where the edges are
-------------------

On the rebuild of commit f39bd8b the 48 edges of the final congestion
report were spread over C1, 1 or 2 tracks over each, 60 horizontal and 6
vertical. The densest places were above lane 2's SRAM (x 1840 to 1880 um,
y 550 to 580 um), where lane 1's partial sums run east, and a horizontal
band at y 800 to 1000 um across the middle of C1. The placed cells showed
why lanes 0 and 1 send wires east. The placer puts every lane at the east
end of C1, next to the detector and the result pins (lane 0's registers at
a median x of 1805 um, its SRAM from 84 to 767 um), while the ring and the
pre-summer fill the west half next to the front-end pins:

.. code-block:: text

   unit         cells   x p10 / p50 / p90 (um)   y p10 / p50 / p90 (um)
   u_presum      6732     93   524  1258           571   881  1404
   u_ring        6097     79   530  1261           563   884  1406
   u_detect       863   1846  2061  2182           699   775   925
   g_lane[0]      837   1490  1805  2277           549   656   740
   g_lane[1]      838   1599  1932  2274           541   634   764
   g_lane[2]      823   1713  2123  2276           517   574   704

Runs
----

Each run was judged at global route. The first three changes were tried on
the netlist of commit f39bd8b, the last two on the netlist made after
``scan_mode`` was freed in the layout SDC, whose own reference is the
second row. The lane strips ran with a 20% slew margin on the repairs,
which alone gave 55 tracks on 55 edges.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks on edges)
     - Result
   * - None (f39bd8b rebuilt, density 0.70)
     - 49 on 48
     - reference
   * - ``scan_mode`` free in the layout SDC (new netlist), density 0.70
     - 101 on 99
     - new reference for the runs below
   * - Each lane fenced into a strip along its SRAM's read edge, sized for
       its cells at 60% density
     - 3,019 on 2,898
     - rejected: the lanes' links to the detector, the code tree and the
       configuration crossed the middle of C1 at x 800 to 1200 um, and
       placed WNS went to -0.08 ns
   * - Routability-driven global placement
     - 68 on 68
     - rejected
   * - One site of padding on every cell in global placement
     - 121 on 120
     - rejected: the padded cells pack tighter round the same density
   * - Density 0.62 and 0.60 (the placer raises both to 0.67, its least for
       this free area)
     - 40 on 40
     - kept as ``PLACE_DENSITY = 0.67``
   * - Band mouth at row N's west end widened from 200 x 120 um to 300 x
       200 um, density 0.67
     - 315 on 312
     - rejected: the cells pushed out of the corner crowded the channel
       below it, and global route WNS went to -0.27 ns

What is left
------------

At uniform density the final report lists 38 edges (34 horizontal), 34 of
them one track over. 22 sit about the south-west corner of row N (x 800 to
1200 um, y 800 to 1200 um), where every wire between the free west part of
row N's band and the rest of C1 turns, and 8 along the middle of C1 (x 1400
to 2000 um, y 800 to 1000 um). The detailed router completes
every net with 0 violations, and sign-off's routing and DRC checks pass on
the result, so the overflow stays in the project's pending list with this
figure and cause.

On the signed-off layout
------------------------

The row-end taps and the 1.2 ns SRAM clock lead (*Post-route repair and
row-end taps*) came after these runs and moved the placement again. On the
layout of commit e1c04c5 global route ends with 155 tracks on 154 edges,
141 of them in the final congestion report and 60 of those about the same
corner (x 1000 to 1200 um, y 800 to 1200 um). Detailed routing and the
routed repair finish with 0 violations, and sign-off's routing and DRC
checks pass. How far the count moves between runs whose cells differ by a
few hundred taps shows that these edges sit at the limit of the adjusted
capacity and are not the result of one crowded net.
