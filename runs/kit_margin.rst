Timing of the closed layout with the kit update's wire capacitance
==================================================================

The late kit update raises the capacitance of met1 to met3 by 15%, and the
ECO that follows may touch fewer than 5% of the instances. Before the
layout is frozen we time it once with that capacitance, to see whether the
ECO will have more to mend than it can, in which case the flow's repairs
would have to carry margin.

The layout is the routed DEF of commit aca1579 (``scan_mode`` free in the
layout SDC, placement density 0.67). The kit update's script wrote scaled
copies of the kit's max, nom and min extraction rules into
``build/kit/rcx``, and the ECO's sign-off configuration gives them to the
three locked corners. Sign-off's ``slack`` and ``electrical`` checks ran on
that DEF once with the kit's rules (``--only slack,electrical``, the same
run as the last row of *Slew misses on the test-mode nets*) and once with
the scaled ones. ``scripts/compare_slack.py`` sets the two runs' endpoint
slacks side by side by path class.

Result
------

No endpoint fails with the raised capacitance, in either mode at either
corner, and no pin goes over the slew, capacitance or fanout limits.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 279 s
   PASS  slack        48 of 48 items passed, 281 s
   figures: period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.11259

Setup at ss in the functional mode, worst slack per class before and after
(ns). The read latches borrow, so their own check is 0.000 in both runs
and the read's margin is the slack of the lane registers behind them.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Worst slack, kit rules
     - Worst slack, +15%
     - Largest loss on one endpoint
   * - Lane 0 registers
     - 1,705
     - 0.254
     - 0.186
     - 0.299
   * - Lane 1 registers
     - 1,706
     - 0.377
     - 0.232
     - 0.258
   * - Lanes 2 to 4 registers
     - 5,046
     - 0.396
     - 0.351
     - 0.281
   * - SRAM input pins
     - 260
     - 0.650
     - 0.446
     - 0.357
   * - Code tree registers
     - 2,141
     - 0.546
     - 0.475
     - 0.271
   * - Pre-summer registers
     - 13,336
     - 0.837
     - 0.603
     - 0.390
   * - Asynchronous resets
     - 1,432
     - 1.140
     - 0.969
     - 0.240
   * - Output ports
     - 117
     - 1.154
     - 0.995
     - 0.262
   * - Ring registers
     - 12,193
     - 2.354
     - 2.001
     - 0.364

Hold at ff changes by 14 ps at most on any endpoint (worst +0.116 ns
before, +0.113 ns after, on lane 0's registers), since the fast corner's
short paths are mostly cell delay. The shift mode keeps more than 15 ns of
setup slack on every endpoint.

The ECO therefore starts from a layout that meets timing under the new
capacitance, and the flow's repairs carry no extra margin for it. Its
budget of under 5% of the instances goes to the banned cells and to what
their replacements cost. The thinnest class is lane 0's registers behind
the read latches, with 0.186 ns left, and the figures that pass through
the SRAM rest on its typical-only model, so they are estimates.
