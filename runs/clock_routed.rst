Clock skew and SRAM clock lead on the routed layouts
====================================================

``make skew`` measures the clock skew, the insertion delay and each lane's
SRAM clock lead on the layout after the clock tree, with wires estimated from
placement. Until now nothing measured these figures on the routed layouts
that sign-off passed, and the ECO's lead had not been measured at all. We
measured them with sign-off's own parasitics on the frozen layout and on the
ECO's, at ss and at ff, and took the ECO's SRAM read and address margins
with ``make sram-paths``.

How the figures were made
-------------------------

``make skew-routed`` runs the skew check (``scripts/check_skew.tcl``) on a
routed DEF with a SPEF in place of the estimate, once for each corner,
because with both corners loaded the fast arrivals take slow latencies. It
reads ``constraints/flow.sdc`` with propagated clocks, the ss_100C_1v60 or
ff_n40C_1v95 cells and the macro's typical Liberty, and takes late
arrivals, so the 5% late derate is in every figure, as it is in
``make skew``. The limits are those of ``make skew``: 1.0 ns of skew among a
clock's registers or within a gated branch, and a lead above zero in every
lane.

A wrong SPEF would leave nets without wires, and their sinks would pass as
early, so the check fails unless every net with a load is annotated. Both
sign-off SPEFs leave 363 drivers unannotated, and none of them drives
anything (the unused ``dout0`` pins, tie cells, unused adder outputs and the
like).

Insertion delay is counted at the registers of a clock, without the SRAMs'
clock pins and read latches, which are built to lead. Three leads are given
for each lane, each the mean arrival at the lane's registers less an
arrival on the SRAM side:

.. list-table::
   :header-rows: 1

   * - Lead
     - Less the arrival at
     - Reported by
   * - check
     - the latest of ``clk0``, ``clk1`` and the 32 latches' ``GATE_N``
     - ``make skew``, ``make skew-routed`` (judged)
   * - macro pins
     - the later of ``clk0`` and ``clk1``
     - the same, and ``make sram-paths`` (lead)
   * - ``clk1``
     - ``clk1`` alone, on which the read launches
     - ``make skew-routed`` only

The layouts and parasitics are those of the whole sign-off of commit
da1bcc8, rebuilt in a clean checkout, and the paths below lie under that
checkout's ``build/``:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - MD5
   * - Frozen design, routed
     - ``flow/results/sky130hd/bullace_acq/base/6_final.def``
     - 14daa129122ce0d565f89796624bfe2d
   * - Frozen design, after the clock tree
     - ``flow/results/sky130hd/bullace_acq/base/4_cts.def``
     - 5c6d4d6fb858951c898ac0535abf93f6
   * - ECO, routed
     - ``eco/results/sky130hd/bullace_acq/eco/6_final.def``
     - e50d1779d8c8be0d56beea0633b59cf0

The SPEFs are sign-off's extractions in
``signoff/bullace_acq/parasitics`` (ss 98bee56b..., ff f62ea755...) and
``signoff/bullace_acq_eco/parasitics`` (ss d7380fca..., ff f8e8bad1...),
the ECO's with the kit update's scaled rules. The commands were:

.. code-block:: text

   make skew SKEW_DEF=build/flow/results/sky130hd/bullace_acq/base/4_cts.def
   make skew-routed SKEW_ROUTED_DEF=build/flow/results/sky130hd/bullace_acq/base/6_final.def \
     SKEW_ROUTED_SPEF_DIR=build/signoff/bullace_acq/parasitics
   make skew-routed SKEW_ROUTED_DEF=build/eco/results/sky130hd/bullace_acq/eco/6_final.def \
     SKEW_ROUTED_SPEF_DIR=build/signoff/bullace_acq_eco/parasitics SKEW_ROUTED_PLATFORM=build/kit/platform
   make sram-paths SRAM_PATHS_DEF=build/eco/results/sky130hd/bullace_acq/eco/6_final.def \
     SRAM_PATHS_SPEF_DIR=build/signoff/bullace_acq_eco/parasitics
   make sram-paths SRAM_PATHS_DEF=build/flow/results/sky130hd/bullace_acq/base/6_final.def \
     SRAM_PATHS_SPEF_DIR=build/signoff/bullace_acq/parasitics

The updated kit's platform has the same cell and technology LEFs as the
original one, and the update leaves the cells' Liberty as it was, so only
the SPEF differs between the two layouts' runs. Both ``make skew-routed``
runs were repeated in OpenROAD itself (``OPENROAD_EXE=openroad``), and
every figure agreed within 0.002 ns. Each layout and corner passed, for
example on the ECO at ss:

.. code-block:: text

   Parasitics from .../bullace_acq_eco/parasitics/ss_100C_1v60.spef, 363 unannotated drivers, none with a load
   ok    clk_sample  19961 sinks, insertion 4.369 to 5.155 ns, skew 0.786 ns (limit 1.000)
   ok    lane  0 SRAM clock lead 1.626 ns (over 0.000), macro pins alone 1.706, earliest register 1.605, SRAM side 3.222 to 3.331 ns
         lane  0 lead to clk1 alone 1.736 ns, clk1 at 3.222 ns
   check_skew: pass at the slow corner, skew within 1.000 ns, SRAM lead 0.965 to 1.626 ns

Frozen design
-------------

Figures in ns. The routed column is ``make skew-routed`` on the routed
frozen DEF, and the tree column is ``make skew`` on the frozen DEF after the
clock tree. The lead is given as check / macro pins / ``clk1``, and
``make skew`` does not print the third.

.. list-table:: Frozen design at ss (ss_100C_1v60)
   :header-rows: 1

   * - Figure
     - Routed, sign-off SPEF
     - Tree estimate
   * - ``clk_sample`` insertion
     - 4.105 to 4.749
     - 4.249 to 4.958
   * - ``clk_sample`` skew
     - 0.644
     - 0.709
   * - ``clk_fabric`` skew
     - 0.062
     - 0.040
   * - Widest gated branch
     - 0.124 (``u_ring``)
     - 0.251 (lane 0 SRAM gate)
   * - Lead, lane 0
     - 1.487 / 1.539 / 1.596
     - 1.383 / 1.383
   * - Lead, lane 1
     - 0.964 / 0.964 / 1.043
     - 1.009 / 1.009
   * - Lead, lane 2
     - 1.071 / 1.071 / 1.135
     - 1.109 / 1.109
   * - Lead, lane 3
     - 1.069 / 1.072 / 1.072
     - 1.090 / 1.090
   * - Lead, lane 4
     - 1.144 / 1.144 / 1.205
     - 1.082 / 1.082

.. list-table:: Frozen design at ff (ff_n40C_1v95)
   :header-rows: 1

   * - Figure
     - Routed, sign-off SPEF
     - Tree estimate
   * - ``clk_sample`` insertion
     - 1.480 to 1.726
     - 1.645 to 1.972
   * - ``clk_sample`` skew
     - 0.246
     - 0.328
   * - ``clk_fabric`` skew
     - 0.038
     - 0.037
   * - Widest gated branch
     - 0.049 (``u_presum`` pointer)
     - 0.105 (lane 0 SRAM gate)
   * - Lead, lane 0
     - 0.545 / 0.567 / 0.587
     - 0.557 / 0.557
   * - Lead, lane 1
     - 0.348 / 0.348 / 0.395
     - 0.391 / 0.391
   * - Lead, lane 2
     - 0.387 / 0.387 / 0.417
     - 0.425 / 0.425
   * - Lead, lane 3
     - 0.391 / 0.393 / 0.393
     - 0.432 / 0.432
   * - Lead, lane 4
     - 0.410 / 0.410 / 0.443
     - 0.417 / 0.417

The routed tree is 0.14 to 0.21 ns faster than the estimate at ss and
0.16 to 0.25 ns faster at ff, and its skew is smaller. The estimate had
the leads within 0.1 ns of the routed ones except in lane 0, whose macro
pins lead by 0.16 ns more once routed. The macro-pin leads at ss (0.964 to
1.539 ns) and at ff (0.348 to 0.567 ns) are the figures that
*Bullace-ACQ integration notes* gives for this layout from
``make sram-paths``, and that target's run above printed them again.

Routed, ``clk0`` reaches the macro up to 0.08 ns after ``clk1`` (lanes 0,
1, 2 and 4), which the estimate did not show, so the lead to ``clk1``
alone is up to 0.08 ns longer than the macro-pin one. In lane 0 the
latches' ``GATE_N`` arrive 0.05 ns after the macro's pins, which makes the
check's lead the smaller figure there.

ECO
---

The ECO has no clock tree stage of its own. It keeps the frozen tree, adds
one clock buffer after the code tree's gate and sizes cells and pads hold
paths on the data side. Its tree column is therefore the frozen design's
estimate, and the frozen design's routed figures stand beside it.

.. list-table:: ECO at ss (ss_100C_1v60)
   :header-rows: 1

   * - Figure
     - ECO routed, sign-off SPEF
     - Frozen routed, sign-off SPEF
     - Tree estimate (frozen)
   * - ``clk_sample`` insertion
     - 4.369 to 5.155
     - 4.105 to 4.749
     - 4.249 to 4.958
   * - ``clk_sample`` skew
     - 0.786
     - 0.644
     - 0.709
   * - ``clk_fabric`` skew
     - 0.088
     - 0.062
     - 0.040
   * - Widest gated branch
     - 0.152 (lane 4 gate)
     - 0.124
     - 0.251
   * - Lead, lane 0
     - 1.626 / 1.706 / 1.736
     - 1.487 / 1.539 / 1.596
     - 1.383 / 1.383
   * - Lead, lane 1
     - 0.965 / 0.965 / 1.056
     - 0.964 / 0.964 / 1.043
     - 1.009 / 1.009
   * - Lead, lane 2
     - 1.100 / 1.100 / 1.172
     - 1.071 / 1.071 / 1.135
     - 1.109 / 1.109
   * - Lead, lane 3
     - 1.084 / 1.084 / 1.084
     - 1.069 / 1.072 / 1.072
     - 1.090 / 1.090
   * - Lead, lane 4
     - 1.173 / 1.173 / 1.234
     - 1.144 / 1.144 / 1.205
     - 1.082 / 1.082

.. list-table:: ECO at ff (ff_n40C_1v95)
   :header-rows: 1

   * - Figure
     - ECO routed, sign-off SPEF
     - Frozen routed, sign-off SPEF
     - Tree estimate (frozen)
   * - ``clk_sample`` insertion
     - 1.544 to 1.881
     - 1.480 to 1.726
     - 1.645 to 1.972
   * - ``clk_sample`` skew
     - 0.337
     - 0.246
     - 0.328
   * - ``clk_fabric`` skew
     - 0.051
     - 0.038
     - 0.037
   * - Widest gated branch
     - 0.053 (lane 1 SRAM gate)
     - 0.049
     - 0.105
   * - Lead, lane 0
     - 0.597 / 0.628 / 0.639
     - 0.545 / 0.567 / 0.587
     - 0.557 / 0.557
   * - Lead, lane 1
     - 0.344 / 0.344 / 0.397
     - 0.348 / 0.348 / 0.395
     - 0.391 / 0.391
   * - Lead, lane 2
     - 0.395 / 0.395 / 0.429
     - 0.387 / 0.387 / 0.417
     - 0.425 / 0.425
   * - Lead, lane 3
     - 0.393 / 0.393 / 0.393
     - 0.391 / 0.393 / 0.393
     - 0.432 / 0.432
   * - Lead, lane 4
     - 0.415 / 0.415 / 0.448
     - 0.410 / 0.410 / 0.443
     - 0.417 / 0.417

The higher capacitance of met1 to met3 makes the earliest and the latest
``clk_sample`` register 0.26 and 0.41 ns later at ss, which spreads the
clock by 0.14 ns more, still well inside the 1.0 ns limit. Every lane's registers come 0.38 to 0.39 ns later,
and the SRAM clocks of lanes 1 to 4 come 0.35 to 0.38 ns later, so their
leads move by 0.04 ns at most. Lane 0's SRAM clock lies on a shorter branch and
comes only 0.25 ns later, so its lead grows by 0.14 ns (check) and 0.17 ns
(macro pins), to 1.71 ns against the target of 1.2 ns.

The ECO's SRAM margins
----------------------

``make sram-paths`` on the ECO's layout passed at both corners. Slacks in
ns, setups at ss and the write hold at ff, with the frozen design's figures
from the same target in brackets:

.. list-table::
   :header-rows: 1

   * - Lane
     - Lead ss
     - Lead ff
     - Slack behind the latch
     - Read address setup
     - Write setup
     - Write hold
   * - 0
     - 1.705 (1.539)
     - 0.629 (0.567)
     - 0.680 (0.647)
     - 0.029 (0.275)
     - 3.819 (4.269)
     - 1.111 (1.033)
   * - 1
     - 0.964 (0.963)
     - 0.344 (0.348)
     - 0.460 (0.505)
     - 0.350 (0.385)
     - 5.707 (5.896)
     - 0.669 (0.660)
   * - 2
     - 1.099 (1.069)
     - 0.395 (0.387)
     - 0.393 (0.397)
     - 0.268 (0.286)
     - 5.123 (5.352)
     - 0.642 (0.630)
   * - 3
     - 1.083 (1.071)
     - 0.393 (0.393)
     - 0.577 (0.607)
     - 0.245 (0.406)
     - 5.507 (5.725)
     - 0.710 (0.697)
   * - 4
     - 1.172 (1.143)
     - 0.415 (0.415)
     - 0.691 (0.728)
     - 0.114 (0.372)
     - 5.485 (5.664)
     - 0.658 (0.651)

Lane 0 pays for its longer lead in the read address, which keeps only
0.029 ns at ss:

.. code-block:: text

   lane 0 lead 1.705 ns (earliest register 1.684), last latch closes +0.109 ns after clk1
   lane 0 read address setup 0.029 ns from g_lane[0].u_lane.in_lag[4]$_DFF_P_

Lanes 3 and 4 lose 0.16 and 0.26 ns of read address setup with almost the
same lead, so the slower address wires take their share too. The slack
behind the latches moves by 0.05 ns at most, and the latest latch of lane 0
still closes 0.109 ns after ``clk1`` at ss, as on the frozen design.

What is open
------------

* Lane 0's read address setup of 0.029 ns at ss is the ECO's thinnest SRAM
  margin, and it passes through the macro's typical-only Liberty, so it is
  an estimate. Lane 0's SRAM gate one trunk level (0.2 to 0.5 ns at ss)
  later would hand that time back to the address, and the 0.680 ns behind
  its latches could pay for it. That changes a released layout and was not
  tried.
* ``make skew-routed`` is run by hand, and ``make signoff`` does not call
  it.
* The twelve-lane derivative is not laid out, so the target has not run on
  twelve lanes. It takes that layout through ``SKEW_ROUTED_DEF``,
  ``SKEW_ROUTED_SPEF_DIR`` and ``SKEW_ROUTED_PLATFORM``, and finds the lanes
  from the instance names (``g_lane[k].u_lane.u_bank.u_macro``).
* Spoiled cases (``make skew-routed-cases``): a missing SPEF, a SPEF with a
  line that cannot be parsed and a SPEF without the ``clk_fabric`` port's
  net each end the check with exit code 2.
