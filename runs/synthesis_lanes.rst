Synthesis and the lane count
============================

The first synthesis of the whole block ran at the planned twelve lanes, at
the slow corner with the layout constraints, and kept every register as
written (replicated input and broadcast registers included). The counts
below are the synthesis report's, including clock gates, read latches and
SRAM macros. The log excerpts and the first run's constraint fault are in
``tools/synth_first_full.rst``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Read latches
     - Area with SRAMs (mm2)
     - Commit
   * - 12
     - 116,161
     - 26,288
     - 164
     - 384
     - 4.65
     - 7bb7aca
   * - 6
     - 90,522
     - 20,931
     - 151
     - 192
     - 2.69
     - 7bb7aca
   * - 5
     - 89,858
     - 20,081
     - 149
     - 160
     - 2.36
     - 7bb7aca

The plan estimated about 84,000 cells at twelve lanes. The pre-summer came
out at 39,500 cells rather than 24,000, about 65 cells for each of its 508
entries (twelve flops, a five-way select and two 6-bit adders), so the parts
that do not scale with LANES take about 67,000 cells. A lane with its SRAM,
latches and clock gates takes about 4,100.

LANES is set to 5, the count nearest the planned 90,000 cells. Six lanes
came to 90,522, only 664 more, because synthesis spent a little less logic
elsewhere in that run, so the two counts differ by less than the spread
between runs. With the default spacing of 0.4 ppm five lanes cover +/-1.0 ppm
around the modem's estimate, with the middle lane on the estimate itself.

Not checked here: timing beyond synthesis's own estimate, which was -0.21 ns
on ``clk_sample`` (a port path whose estimated clock tree the layout takes
back) and +0.51 ns on ``clk_fabric``.
