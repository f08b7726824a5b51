Runs
====

One row for each run that decided something, failed runs included. Slacks
are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the clock
uncertainty, in ns; before the clock tree they use ideal clocks. Overflow is
global route's count of edges over capacity. Area is the die area. Each row
names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - Synthesis, 12 lanes
     - 7bb7aca
     - synthesis
     - -0.21 (estimate)
     -
     -
     -
     -
     -
     - ``synthesis_lanes.rst``
   * - Synthesis, 5 and 6 lanes
     - 7bb7aca
     - synthesis
     - -0.21 (estimate)
     -
     -
     -
     -
     -
     - ``synthesis_lanes.rst``
   * - Layout, 12 lanes
     - cd6d4ee
     - global route
     - -0.890 placed, -5.48 at global route
     - -92.8 placed
     - +0.147 placed
     - 23,327 edges over derated capacity
     - not routed
     - 6.55
     - ``placement_twelve_lanes.rst``
