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
   * - Layout, 5 lanes, read edges outward (run 1)
     - 9b87dca
     - placement
     - -1.73 placed
     - -72.6
     -
     -
     -
     - 3.64
     - ``layout_five_lanes.rst``
   * - Layout, 5 lanes, read edges to C1 (run 7)
     - 130ec67
     - global route
     - -0.011 placed, -0.509 at global route
     - -0.018 placed
     - +0.142 placed, +0.079 at global route
     - 870 tracks on 793 edges
     - not routed
     - 3.64
     - ``layout_five_lanes.rst``
   * - Layout p14, routed
     - 767d199
     - routed, GDS
     - -0.002 extracted
     -
     - +0.119
     - 219 tracks on 214 edges
     - 0
     - 3.64
     - ``layout_five_lanes.rst``
   * - Layout p24, routed
     - 9158520
     - routed, GDS
     - -0.006 extracted
     - -0.006
     - +0.137
     - 155 tracks on 154 edges
     - 0
     - 3.64
     - ``layout_five_lanes.rst``
   * - Whole sign-off 1, on p14
     - 767d199
     - sign-off
     - 0.000 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 219 tracks on 214 edges
     - 0 (router and DRC deck)
     - 3.64
     - ``signoff_first.rst``
   * - Frozen RTL, routed, whole sign-off 2
     - 68790ec
     - sign-off
     - 0.000 (sign-off)
     - 0
     - see record
     - 69 tracks on 68 edges
     - 0 (router)
     - 3.64
     - ``signoff_first.rst``
   * - Frozen RTL rebuilt, repair after global route on
     - f39bd8b
     - routed, GDS, sign-off slack and electrical
     - 0.000 (sign-off)
     - 0
     - +0.132 (sign-off)
     - 49 tracks on 48 edges
     - 0 (router)
     - 3.64
     - ``closure_electrical.rst``
   * - ``scan_mode`` free in the layout SDC
     - f39bd8b + change
     - routed, GDS, sign-off slack and electrical
     - 0.000 (sign-off)
     - 0
     - +0.121 (sign-off)
     - 101 tracks on 99 edges
     - 0 (router)
     - 3.64
     - ``closure_electrical.rst``
   * - Lane strips, routability, padding, density, band mouth
     - f39bd8b + changes
     - global route
     - see record
     -
     -
     - 40 to 3,019 tracks
     - not routed
     - 3.64
     - ``closure_overflow.rst``
   * - Density 0.67 with ``scan_mode`` free
     - aca1579
     - routed, GDS, sign-off slack and electrical
     - 0.000 (sign-off)
     - 0
     - +0.116 (sign-off)
     - 40 tracks on 40 edges
     - 0 (router)
     - 3.64
     - ``closure_overflow.rst``
   * - Density 0.67 layout timed with met1 to met3 capacitance +15%
     - aca1579
     - sign-off slack and electrical
     - 0.000 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 40 tracks on 40 edges
     - 0 (router)
     - 3.64
     - ``kit_margin.rst``
   * - First kit update ECO on the density 0.67 layout, capacitance +15%
     - 8aa50e2 on the layout of aca1579
     - routed, GDS, sign-off timing, electrical and frozen
     - 0.000 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 50 tracks on 40 edges in the incremental route
     - 0 (router)
     - 3.64
     - ``eco_first.rst``
   * - Row-end taps and lead 1.2 ns, then the post-route repair
     - a562851
     - routed, GDS, sign-off placement, slack, electrical, routing, antenna
     - 0.000 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 155 tracks on 154 edges
     - 0 (router and sign-off routing)
     - 3.64
     - ``closure_repair.rst``
   * - Whole sign-off of the closed frozen design (``make signoff``, recorded)
     - e1c04c5
     - sign-off, SIGNOFF PASS
     - 0.000 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 155 tracks on 154 edges
     - 0 (router, sign-off routing and DRC)
     - 3.64
     - ``signoff_final.rst``
   * - ECO on the signed-off layout, whole sign-off (recorded)
     - e1c04c5
     - ECO sign-off, SIGNOFF FAIL (slack, frozen)
     - -0.101 (sign-off, +15% capacitance)
     - -0.927
     - +0.055 (sign-off)
     - not rerun
     - 0 (sign-off routing and DRC)
     - 3.64
     - ``eco_final.rst``
   * - Release run of the frozen design (``--release``)
     - e1c04c5
     - sign-off, SIGNOFF PASS with ``record`` 18 of 18
     - 0.000 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 155 tracks on 154 edges
     - 0 (sign-off routing and DRC)
     - 3.64
     - ``signoff_final.rst``
   * - Release run of the ECO (``--release``)
     - ee287be
     - ECO sign-off, SIGNOFF FAIL (slack only)
     - -0.101 (sign-off, +15% capacitance)
     - -0.927
     - +0.055 (sign-off)
     - not rerun
     - 0 (sign-off routing and DRC)
     - 3.64
     - ``eco_final.rst``
   * - ECO run A: clock buffer clkdlybuf4s15_1 on the code tree's gated branch
     - ee287be + change
     - ECO to GDS, sign-off slack, electrical and frozen
     - -0.043 (sign-off, +15% capacitance)
     - -0.091
     - -0.022 (sign-off)
     - 46 tracks on 35 edges in the incremental route
     - not checked
     - 3.64
     - ``eco_closure.rst``
   * - ECO run B: run A with sizing in place and a hold margin of 0.1 ns
     - ee287be + changes
     - ECO to GDS, sign-off slack, electrical and frozen
     - 0.000 (sign-off, +15% capacitance)
     - 0
     - +0.004 (sign-off)
     - 54 tracks on 42 edges in the incremental route
     - not checked
     - 3.64
     - ``eco_closure.rst``
   * - ECO run C: run B with clkbuf_2 as the clock buffer
     - da1bcc8
     - ECO to GDS, sign-off slack, electrical and frozen
     - 0.000 (sign-off, +15% capacitance)
     - 0
     - +0.054 (sign-off)
     - 57 tracks on 45 edges in the incremental route
     - not checked
     - 3.64
     - ``eco_closure.rst``
   * - Whole sign-off of both configurations (``make signoff``, recorded)
     - da1bcc8
     - sign-off, SIGNOFF PASS for the frozen design and for the ECO
     - 0.000 (sign-off; ECO at +15% capacitance)
     - 0
     - +0.078 frozen, +0.054 ECO (sign-off)
     - 155 tracks on 154 edges (frozen)
     - 0 (sign-off routing and DRC, both)
     - 3.64
     - ``signoff_final.rst``, ``eco_closure.rst``
   * - Release runs of both configurations (``--release``)
     - 51dec77, on the layouts of da1bcc8
     - sign-off, SIGNOFF PASS for both, ``record`` 18 of 18 each
     - 0.000 (sign-off; ECO at +15% capacitance)
     - 0
     - +0.078 frozen, +0.054 ECO (sign-off)
     - 155 tracks on 154 edges (frozen)
     - 0 (sign-off routing and DRC, both)
     - 3.64
     - ``signoff_final.rst``, ``eco_closure.rst``
   * - Skew and SRAM clock lead of both signed-off layouts with sign-off's
       SPEF (``make skew-routed``, ``make sram-paths``)
     - layouts of da1bcc8
     - routed, skew check passes for both at ss and ff
     - 0.029 (ECO's lane 0 read address, ``make sram-paths``)
     -
     -
     -
     -
     - 3.64
     - ``clock_routed.rst``
   * - Twelve-lane arrangements at global route (nine trials)
     - 1a1a0d1, settings on the make command line
     - global route
     -
     -
     -
     - 4,377 to 140,177 tracks (``floorplan_twelve_lanes.rst``)
     -
     - 6.60 to 6.93
     - ``floorplan_twelve_lanes.rst``
   * - Twelve-lane layout 1
     - 1a1a0d1 with the halos of e1771d3
     - routed
     - -4.14 (flow)
     - -1,128.6 (flow)
     - +0.121 (flow)
     - 4,377 tracks on 3,456 edges
     - 0 (router)
     - 6.88
     - ``floorplan_twelve_lanes.rst``
   * - Twelve-lane layout 3
     - 7ed2546 with the corner region of e1771d3
     - routed
     - -1.45 (flow)
     - -3,406.6 (flow)
     - +0.139 (flow)
     - 10,820 tracks on 8,289 edges
     - 0 (router)
     - 6.89
     - ``floorplan_twelve_lanes.rst``
   * - Twelve-lane layout 4
     - e1771d3
     - routed
     - -0.73 (flow)
     - -24.5 (flow)
     - +0.131 (flow)
     - 10,198 tracks on 7,903 edges
     - 0 (router)
     - 6.89
     - ``floorplan_twelve_lanes.rst``
   * - Release 1.0 rebuilt from a clean checkout, release runs
     - 1a1a0d1
     - sign-off, frozen SIGNOFF PASS, DEF MD5 of both unchanged
     - 0.000 (sign-off)
     - 0
     - +0.078 frozen (sign-off)
     - 155 tracks on 154 edges (frozen)
     - 0
     - 3.64
     - ``release_check.rst``
   * - Whole sign-off of the twelve-lane derivative (``--record``)
     - e1771d3 (layout 4)
     - sign-off, SIGNOFF FAIL, 26 checks passed; slack, clocks and
       electrical failed
     - -0.876 (sign-off)
     - -9.996 (88 endpoints)
     - +0.138 (sign-off)
     - 10,198 tracks on 7,903 edges
     - 0 (sign-off routing and DRC)
     - 6.89
     - ``signoff_l12.rst``
   * - Twelve-lane layouts 5 to 8 (sign-off's slack, clocks and
       electrical on each)
     - b4d757d to df79536
     - routed
     - -1.379 to -0.521 (sign-off)
     - -9.08 to -3.06 (sign-off)
     - +0.129 to +0.145 (sign-off)
     - 10,055 to 11,878 tracks
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Whole sign-off of twelve-lane layout 7 (``--record``)
     - aaaac03
     - sign-off, SIGNOFF FAIL, 26 checks passed; drc failed, slack and
       electrical open
     - -0.715 (sign-off)
     - -5.951 (29 endpoints)
     - +0.129 (sign-off)
     - 10,055 tracks on 7,397 edges
     - 2 DRC markers (ct.1_b)
     - 6.91
     - ``signoff_l12.rst``
   * - Whole sign-off of twelve-lane layout 8 (``--record``)
     - df79536
     - sign-off, SIGNOFF OPEN, 26 checks passed; slack, clocks and
       electrical open
     - -0.521 (sign-off)
     - -3.06 (16 endpoints)
     - +0.144 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (sign-off routing and DRC)
     - 6.91
     - ``signoff_l12.rst``
   * - Twelve-lane layout 9, trial A: slews mended before the routed
       repair as well (slack, clocks, electrical only)
     - 6ddb725 with the change uncommitted
     - sign-off subset; clocks passed, slack and electrical open
     - -0.117 (recovery, sign-off)
     - -0.568 (14 endpoints)
     - +0.143 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 9, trial C: the reset fan-out as a tree (slack,
       clocks, electrical only)
     - 6ddb725 with the changes uncommitted
     - sign-off subset; slack and clocks passed, electrical open (4 pins)
     - 0.000 (sign-off)
     - 0
     - +0.143 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 9, trial E: repeaters every 300 um on the reset
       tree, copies from the slew pass (slack, clocks, electrical only)
     - 6ddb725 with the changes uncommitted
     - sign-off subset; slack and clocks passed, electrical open (3 pins)
     - 0.000 (sign-off)
     - 0
     - +0.143 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Whole sign-off of twelve-lane layout 9 (``--record``)
     - 67992ec
     - sign-off, SIGNOFF PASS, 29 checks passed
     - 0.000 (sign-off)
     - 0
     - +0.145 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (sign-off routing and DRC)
     - 6.91
     - ``signoff_l12.rst``
   * - Release run of twelve-lane layout 9 (``--release``)
     - 7461e26
     - sign-off, SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
     - 0.000 (sign-off)
     - 0
     - +0.145 (sign-off)
     - 10,830 tracks on 8,506 edges
     - 0 (sign-off routing and DRC)
     - 6.91
     - ``signoff_l12.rst``
   * - Release 1.0 and twelve-lane layout 9 from a clean clone (``make signoff`` in parts, ``--release``)
     - 7e7857e
     - sign-off, SIGNOFF PASS for the frozen design (29 checks), the ECO (30) and layout 9 (29), ``record`` 18 of 18 each
     - 0.000 (sign-off)
     - 0
     - +0.078, +0.054, +0.145 (sign-off)
     - 155 tracks; 10,830 tracks on 8,506 edges
     - 0 (sign-off routing and DRC)
     - 3.64; 6.91
     - ``release_check.rst``
   * - Twelve-lane layout 10: tree built to a 0.4 ns bound on skew (slack, clocks, electrical only)
     - 7e7857e with the changes uncommitted
     - sign-off subset; slack, clocks and electrical open
     - -0.030 (sign-off)
     - -0.030
     - +0.136 (sign-off)
     - 9,375 tracks on 6,790 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 11: reset mux sized, extra rounds of routed repair (slack, clocks, electrical only)
     - 7e7857e with the changes uncommitted
     - sign-off subset; slack passed, clocks and electrical open
     - 0.000 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 9,375 tracks on 6,790 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 12: clock leaf split, port register clock buffer, port drivers (slack, clocks, electrical only)
     - 880f33a
     - sign-off subset; slack and clocks passed, electrical open (1 pin)
     - 0.000 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 9,375 tracks on 6,790 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 13: kept cells sized by their own pin (slack, clocks, electrical only)
     - 880f33a with the changes uncommitted
     - sign-off subset; slack, clocks and electrical passed
     - 0.000 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 9,375 tracks on 6,790 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Twelve-lane layout 14: the reset tree's buffers sized in the last pass (slack, clocks, electrical only)
     - 7d37795
     - sign-off subset; slack, clocks and electrical passed; own routed skew 1.201 ns at ss (over 1.0), not taken
     - 0.000 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 9,375 tracks on 6,790 edges
     - 0 (router)
     - 6.91
     - ``closure_l12.rst``
   * - Five-lane layout of the repaired reset crossings, RTL alone
     - e696c2b
     - whole sign-off; SIGNOFF FAIL on electrical alone (port buffers of hwdata[8] and hwdata[9])
     - 0.000 (sign-off)
     - 0
     - +0.135 (sign-off)
     -
     - 0 (router)
     - 3.67
     - ``reset_crossings.rst``
   * - Derivative of the repaired reset crossings, first (slack, electrical only)
     - e696c2b
     - sign-off subset; slack and electrical failed
     - -0.414 (sign-off)
     - -23.23
     - +0.128 (sign-off)
     -
     - 0 (router)
     - 6.93
     - ``reset_crossings.rst``
   * - Five-lane layout with its port buffers put back on the routed block
     - bcc169d
     - whole sign-off; SIGNOFF PASS, 29 checks, recorded
     - 0.000 (sign-off)
     - 0
     - +0.135 (sign-off)
     - 123 tracks on 123 edges
     - 0 (router)
     - 3.67
     - ``reset_crossings.rst``
   * - ECO on the updated kit of the repaired reset crossings
     - bcc169d
     - whole sign-off; SIGNOFF PASS, 30 checks, recorded
     - 0.000 (sign-off)
     - 0
     - +0.154 (sign-off)
     -
     - 0 (router)
     - 3.67
     - ``reset_crossings.rst``
   * - Derivative of the repaired reset crossings, second (slack, electrical only)
     - 2340dea
     - sign-off subset; slack and electrical failed
     - -0.160 (sign-off)
     - -1.49
     - +0.087 (sign-off)
     - 9,689 edges over by 13,397 tracks
     - 0 (router)
     - 6.93
     - ``reset_crossings.rst``
   * - Derivative, last stage, port buffers at the SRAM gaps' mouths (slack, electrical, clocks only)
     - 2340dea with the stage uncommitted
     - sign-off subset; electrical and clocks passed, slack failed
     - -0.055 (sign-off)
     - not read
     - +0.130 (sign-off)
     - 12,914 tracks on 8,896 edges
     - 0 (router)
     - 6.93
     - ``reset_crossings.rst``
   * - Derivative, last stage
     - b9cd6d6
     - whole sign-off, stopped after ``ir``; SIGNOFF FAIL on slack alone
     - -0.074 (sign-off)
     - -0.270
     - not read
     - 12,914 tracks on 8,896 edges
     - not run
     - 6.93
     - ``reset_crossings.rst``
   * - Derivative, last stage with clock delay cells
     - e558205
     - whole sign-off; SIGNOFF FAIL on drc alone (2 markers of ct.1_b), 28 checks passed
     - 0.000 (sign-off)
     - 0
     - +0.114 (sign-off)
     - 12,914 tracks on 8,896 edges
     - 2 (sign-off DRC, ct.1_b)
     - 6.93
     - ``reset_crossings.rst``
   * - Derivative, last stage with a cell mirrored for its pin contact
     - b85aa92
     - whole sign-off; SIGNOFF PASS, 29 checks, recorded
     - 0.000 (sign-off)
     - 0
     - +0.114 (sign-off)
     - 12,914 tracks on 8,896 edges
     - 0 (router, sign-off DRC)
     - 6.93
     - ``reset_crossings.rst``
