Placement at twelve lanes
=========================

The first layout run took the twelve-lane netlist (116,161 cells) through the
floorplan, placement, the clock tree and global route, with the SRAMs in
three rows of four (S, M and N, orientations FS, N and FS) and 60 um gaps.
It ran on 8 threads: floorplan 14 s, placement 1.6 min, clock tree 2.8 min,
global route 3 min.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 3,133.98 x 2,088.96 um (6.55 mm2), aspect 1.500
   * - Starting utilization
     - 55.2%
   * - Placed setup, ``clk_sample`` (ideal clocks)
     - WNS -0.890 ns, TNS -92.8 ns, 337 endpoints
   * - Placed setup, ``clk_fabric``
     - +2.15 ns
   * - Placed hold
     - +0.147 ns

The failing paths at placement, by endpoint group:

::

    -0.895  g_lane[*].u_lane.u_bank.g_hold[*].u_latch -> g_lane[*].u_lane.sum_word   (276 endpoints)
    -0.66   u_config.code -> u_tree.g_group[*] quad registers
    -0.47   u_config.rate_step, rate_base -> g_lane[*].u_lane.step_product, drift

The first group is the half-cycle SRAM read, which the plan closes with each
SRAM's clocks leading its lane's registers by about 1 ns. With ideal clocks
that lead is not there, so these paths show the design without it. The
other two carry quasi-static configuration across the die into logic in one
cycle. Each code-tree group now keeps a registered copy of its own code
elements, and each lane registers the rates before its arithmetic
(commit b6f1111).

Placement regions were tried for each unit, tile and lane, and each made
timing worse, because the fenced cells left repair no room:

.. list-table::
   :header-rows: 1

   * - Placement setting
     - Placed WNS / TNS (ns)
   * - Lanes, tiles and east-end regions, density 0.70
     - -15.8 / -68,119, global route failed
   * - Tiles only
     - -15.8 / -65,863
   * - Lanes only
     - -6.7 / -3,595
   * - Regions per channel
     - -31.9 / -88,997
   * - No regions, density 0.70
     - -2.5 / -85
   * - No regions, density 0.85
     - -0.9 / -93

Global route failed with the repair after global route on: that repair
added 3,808 buffers, and about 1,836 nets had to cross row M where the
router counted 1,334 tracks. Row M faced its write edge to C1 while its
lanes sat in C2, so its lanes were split across the row. With that repair
off, global route completed with no edge short of raw tracks, but 39,507
tracks over the derated capacity on 23,327 edges (worst 144% at
96.6, 1421.4 um).

The clock tree run showed 4.2 to 4.4 ns of latency on ``clk_sample``, SRAM
clock leads of 0.53 to 1.14 ns (slow) and 0.17 to 0.43 ns (fast), and setup
WNS -4.31 ns after the tree and -5.48 ns at global route, worst on reset
recovery from the sample reset synchronizer. That part was not pursued,
because the lane count changed.

Decision: LANES is now 5 (``runs/synthesis_lanes.rst``), with two SRAM rows
whose lanes face the south and north channels, so no row splits its lanes.
Before the tree the layout constraints model the planned SRAM clock lead.
