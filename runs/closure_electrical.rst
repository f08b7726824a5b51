Slew misses on the test-mode nets
=================================

The whole sign-off of the frozen RTL's layout failed ``electrical`` on slew
at the slow corner, 23 pins in the run with the repair after global route
off and 17 pins (worst 1.12 ns against 0.75 ns) with it on. The same 17
pins came back in a sign-off ``--only slack,electrical`` run on a fresh
rebuild of commit f39bd8b, in both modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 17 pins over; worst _075212_/B 1.118 ns (at most 0.75), _074828_/A 1.116 ns (at most 0.75)
   fail slew/shift/ss_100C_1v60: 17 pins over; worst _075212_/B 1.118 ns (at most 0.75), _074828_/A 1.116 ns (at most 0.75)

Cause
-----

Every pin over the limit lies on four nets in the fan-out of ``scan_mode``.
The port drives an ``inv_2`` whose output net runs 705 um along the top of
row S to the reset bypass and SRAM deselect logic of lanes 0 and 1, and the
nets after it run another 300 to 470 um. In the router's own timer these
nets have no slew at all: the layout SDC held ``scan_mode`` at 0 by case
analysis, so its nets were constant and the repairs after placement, after
the clock tree and after global route never looked at them. Sign-off holds
``scan_mode`` by case analysis in both modes too, but it judges the slew of
every net, constant or not.

A first try with a 20% slew and capacitance margin on the repairs
(``SLEW_MARGIN``, ``CAP_MARGIN``) left 15 pins over (worst 1.19 ns), which
confirmed that the repair was not short of margin but blind to these nets.

Fix
---

The layout SDC now leaves ``scan_mode`` free and cuts its paths with a
false path from the port, with the reason written beside it. Its nets then
carry a slew, and the repairs buffer them like any other input. Sign-off's
modes are unchanged. Synthesis reads the same SDC, so the netlist was made
again from the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 0.75 ns at ss
     - Worst slew (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - Frozen RTL's layout, repair after global route on (f39bd8b)
     - 17 (both modes)
     - 1.118
     - 0.000
     - +0.132
   * - Same, 20% repair margin
     - 15
     - 1.188
     - 0.000
     - +0.130
   * - ``scan_mode`` free in the layout SDC, density 0.70
     - 0
     - below 0.75
     - 0.000
     - +0.121
   * - The same at density 0.67 (aca1579)
     - 0
     - below 0.75
     - 0.000
     - +0.116

The slack and hold figures are sign-off's ``slack`` check in the same runs
(48 of 48 items passed in each), all with ``--only slack,electrical``.
The final layout's figures are in the whole sign-off's record.
