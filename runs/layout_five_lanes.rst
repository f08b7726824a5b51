Layout at five lanes
====================

These runs took the five-lane netlist (90,322 cells after synthesis,
20,711 flops) from the floorplan to the routed layout. Each started from the
same netlist, ran on 8 threads and repeats exactly. Slacks are setup at the
slow corner and hold at the fast corner, in ns; overflow counts tracks over
the router's adjusted capacity.

Floorplan and placement
-----------------------

The first placement followed the plan: row S flipped and row N upright, so
that both rows turned their read edges outward. The placer still put every
lane in C1 beside its write edge, because a lane's broadcast, configuration,
commands, results and write port far outweigh the 43 nets of its read edge,
and the half-cycle read went round the macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Change and reason
     - Placed WNS / TNS
   * - 1
     - the plan's orientations
     - -1.73 / -72.6
   * - 2
     - lanes fenced against their read edges in the outer channels; the
       placer's buffers join no fence and were legalized in C1
     - -11.75
   * - 3
     - both rows turn their read edges to C1, no fences
     - -0.63 / -1.77
   * - 4
     - edge channels blocked, since cells there pulled lane 4's read enable
       above row N
     - -0.14 / -1.07
   * - 7
     - soft blockages 20 um deep at the gap mouths
     - -0.011 / -0.018

Placed timing of run 7 uses ideal clocks with the planned 1.0 ns SRAM clock
lead modeled in the layout constraints. ``clk_fabric`` had +4.06 ns, and
hold +0.142 ns.

Global route overflow
---------------------

Run 7 left 870 tracks over on 793 gcell edges. The congestion map showed
that the overflow sat not at a read edge but at row N's south-west corner,
where every wire between row N's free west band (with the AHB pins above it)
and the east half of C1 turns, and in the 44 um strips beside row S. Lanes 0,
1 and 3 sat about 1 mm east of their SRAMs, so their SRAM nets ran along C1.

.. list-table::
   :header-rows: 1

   * - Run
     - Change and reason
     - Overflow
     - Setup at global route
   * - p1
     - baseline after the scan swap reads the constraints again
     - 867 on 790 edges
     - -0.49
   * - p5
     - soft blockage 220 x 120 um at row N's south-west corner
     - 410
     - -0.14
   * - p9
     - and placement density 0.70 instead of 0.85
     - 563, in the strips beside row S
     - 0.00
   * - p10
     - and soft blockages over the strips beside row S
     - 188
     - -0.09
   * - p15
     - soft strip 30 um deep along each row's read edge
     - 170
     - -0.06
   * - p22
     - the ring's flops in scan runs of their own within each band
     - 143
     - -0.01
   * - p24
     - north edge channel's blockage on a row edge, for the taps
     - 155 on 154 edges
     - -0.010

Rejected on their results: routability-driven placement (no change), layer
adjustments before placement (656, no better timing), a density cap or a
larger blockage at the corner (986 and 580), placement regions per lane
(placement failed), padding on the register block (229), density 0.65
(225), a clock gate per eighth of the ring (latency up to 4.57 ns).

Scan chains and hold
--------------------

After the clock tree about 3,000 of 4,000 hold buffers sat on scan shift
paths: the chains alternated between ring and pre-summer flops, whose
clocks differ by about 0.2 ns at the fast corner. Stitching the ring's flops
in runs of their own within each band (p22) cut hold buffers to 429 and the
tree latency from 4.2 to 3.5 ns. Giving every clock gate its own runs cost
too much scan wire (overflow 310).

Routed result (p24)
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 2,337.72 x 1,558.56 um (3.64 mm2), starting utilization 55.05%
   * - ``clk_sample`` setup, extracted
     - WNS -0.006, TNS -0.006
   * - ``clk_sample`` hold
     - +0.137
   * - ``clk_fabric`` setup / hold
     - +2.74 / +0.206
   * - Router violations, antenna violations, unrouted nets
     - 0, 0, none
   * - Cells
     - 108,699 logic cells, 1.184 mm2
   * - Tree latency (slow)
     - 3.21 to 3.41 ns
   * - SRAM clock lead
     - 0.78 to 1.02 ns slow, 0.29 to 0.38 ns fast

Open: global route still has 155 tracks over the adjusted capacity (0 edges
short of raw tracks, and detailed routing clean). These runs used the
netlist synthesized from the RTL of commit b6f1111, before the lanes' local copy of CORR_SHIFT
(commit d722eab), so the layout that sign-off reads is rebuilt from the
frozen RTL (``signoff_first.rst``).
