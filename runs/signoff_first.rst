First whole sign-off runs and RTL freeze
========================================

RTL freeze
----------

The RTL is frozen at commit d722eab, the last change that the layout runs
called for (each lane's local copy of CORR_SHIFT). From here an RTL change
needs a reason from a report, a review or a failing test. The frozen
netlist has 90,066 cells and 20,731 registers, and the outline derived from
it by the 55% rule is 2,337.72 x 1,558.56 um (3.643 mm2, aspect 1.4999),
with 1.074 mm2 of cells over 1.953 mm2 of free core (*Bullace-ACQ floorplan*
derives it).

Run 1: the routed layout before the freeze
------------------------------------------

The first whole run read the routed layout of run p14 (commit 767d199),
whose netlist was synthesized before commit d722eab. Its verdict was SIGNOFF
FAIL, with 25 checks passed (DRC, LVS, slack in both modes at every corner,
IR drop, power, routing, antennas, gate-level simulation, mutants, coverage
and equivalence among them) and these failures:

::

    FAIL  rtl          sync/rst_fabric_n: the design's JSON says "sync": true, but rst_fabric_n
                       resets registers only asynchronously
                       registers: 130 of 20732 registers' next states differ from the RTL:
                       g_lane[0].u_lane.stage_addend_i[0] ...
    FAIL  structure    160 latches not listed under [[allow]] ...; unread input htrans[0]
    FAIL  crossings    reset/rst_sample_n: rst_fabric_n to u_ahb.address[0]: stage 1 of 2 ...
    FAIL  electrical   slew/func/ss_100C_1v60: 27 pins over; worst _083914_/A 3.274 ns (at most 0.75)
    ERROR record       no runs/signoff.csv

The ``rtl`` miss was the layout being older than the RTL: the lanes' scaling
used the configuration port, not the local copy. ``rst_fabric_n`` acts on
its registers asynchronously, although the system releases it in step with
``clk_fabric``, so design.json now says ``"sync": false``. The read latches
and ``htrans[0]`` (NONSEQ and SEQ are served alike) are allowed with their
reasons, and the fabric reset's crossing entry now names only its way into
the sample domain, through its reset synchronizer, since it resets the fabric
registers directly by design.

Run 2: the frozen RTL
---------------------

The layout was rebuilt from a clean checkout of commit 68790ec (the frozen
RTL and the layout flow of run p24) with ``make route``: global route left
69 tracks over the adjusted capacity on 68 edges, detailed route ended with
no violation, and the routed slack was 0.000 ns setup and +0.128 ns hold. The
whole run on it (``signoff run signoff/bullace_acq.toml`` in that checkout)
passed ``rtl``, ``structure`` and ``crossings``. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (p14)
     - Run 2 (frozen RTL)
   * - Setup slack, worst over modes and corners
     - 0.000 ns
     - 0.000 ns
   * - Hold slack, worst
     - +0.109 ns (ff)
     - +0.129 ns (ff)
   * - Power on the workload run
     - 189.5 mW
     - 186.1 mW
   * - Static drop, VPWR / VGND
     - 0.25% / 0.14%
     - 0.25% / 0.14%
   * - Cell area
     - 1.202 mm2
     - 1.181 mm2
   * - Die
     - 3.643 mm2, aspect 1.4999
     - 3.643 mm2, aspect 1.4999
   * - Router violations, DRC deck violations
     - 0, 0
     - 0, 0
   * - Slew misses at ss (limit 0.75 ns)
     - 27 pins, worst 3.27 ns
     - 23 pins, worst 2.49 ns

A setup slack of exactly 0 is the SRAM read into its latches, which borrows
time through the transparent latch. The drop is small because the block is
fed over its met5 straps, which is how the chip's straps land on it.

The remaining miss is slew: long nets driven by small gates (an ``inv_2``
and an ``a21o_1`` among the worst) that detailed placement stretched after
the last repair, with the repair after global route switched off. Switching
it on (commit c5b963a) left 17 pins at ss, worst 1.12 ns, and cut global
route overflow from 69 to 49 tracks, with slack unchanged (sign-off's
``electrical`` and ``slack`` checks on that layout). The rest needs a repair
stage on the routed database, which stands in ``signoff/pending``.

The project's own checks on the frozen RTL's layout all pass: the floorplan
check (0 misses), the scan shift through all 16 chains, the four-state reset
simulation, clock gating (96.1% of flops), the met5 strap pitch, and skew
(``clk_sample`` 0.373 ns at ss and 0.128 ns at ff; SRAM clock lead 0.65 to
1.55 ns at ss and 0.21 to 0.63 ns at ff). ``make handoff`` wrote the GDS,
LEF, Liberty at the three corners, netlist, SPEF and SDC from it.

Verdict of run 2: SIGNOFF FAIL, 28 checks passed (DRC and LVS among them);
failed ``electrical`` (above) and ``record``. The record check found
``runs/signoff.csv`` holding only the 7 figures of a recording run with
``--only`` made during run 2, and 9 figures missing (the bench's, the die's
aspect ratio, the exceptions and 4 more). Both stand in ``signoff/pending``.

::

    PASS  drc          3 of 3 items passed, 4404 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       8 of 9 items passed, 0 s
            fail listed: 9 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL bullace_acq (not signed off): 28 passed; failed: electrical, record
