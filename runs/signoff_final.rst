Whole sign-off of the closed frozen design
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
e1c04c5. It rebuilt the layout from the frozen RTL (synthesis, floorplan,
placement, clock tree, global and detailed routing, the repair on the
routed block, fill and GDS), ran the whole sign-off, the project's own
checks and the hand-off views. The verdict:

.. code-block:: text

   SIGNOFF PASS bullace_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=708 bench_sample_rate_msps=499.2 synth_cells=90108 die_area_um2=3.6435e+06
            core_area_um2=3.4165e+06 cell_area_um2=1.2399e+06 wire_length_um=4.5616e+06 power_mw=194.54
            period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.078038 timed_endpoints=88186 exceptions=12
            excepted_endpoints=4992 max_delays_ns=70.016 die_aspect_ratio=1.4999

``record`` is not applicable in a recording run: it wrote the 16 main
figures to ``runs/signoff.csv``, against which later runs are held.

Report lines
------------

.. code-block:: text

   PASS  slack        48 of 48 items passed, 358 s
         setup/func/ss_100C_1v60: 0 ns, g_lane[0].u_lane.u_bank.u_macro/dout1[0] to g_lane[0].u_lane.u_bank.g_hold[0].u_latch/D
         hold/func/ss_100C_1v60: 0.18297 ns, fe_sample[11] to u_input.pin_word[11]$_DFF_P_/D
         hold at ff_n40C_1v95: 0.078038 ns (both modes)
   PASS  electrical   19 of 19 items passed, 341 s
         slew/func/ss_100C_1v60: 0 pins over; worst g_lane[1].u_lane.u_bank.u_macro/addr0[5] 0.5295 ns (at most 0.75)
         capacitance/func/ss_100C_1v60: 0 pins over; worst g_lane[3].u_lane.u_bank.u_macro/dout1[3] 20.25 fF (at most 27.56)
   PASS  clocks       16 of 16 items passed, 638 s
         port_skew/func/ss_100C_1v60/clk_sample: 0.38505 ns (at most 0.5), 0 of 144 port registers over
         slew/func/tt_025C_1v80: 107.62 ps (at most 150), 0 of 20731 pins over
   PASS  ir           2 of 2 items passed, 907 s
         drop/VGND: 0.14444 % (at most 3), 2.6 mV at g_lane[0].u_lane.u_bank.u_macro
         drop/VPWR: 0.24711 % (at most 3), 4.45 mV at g_lane[3].u_lane.u_bank.u_macro
   PASS  power        4 of 4 items passed, 801 s
         total: 194.5 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  placement    4 of 4 items passed, 173 s
   PASS  routing      6 of 6 items passed, 867 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  lvs          10 of 10 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  rtl          7 of 7 items passed, 1305 s
         note: not a full proof: 72 of 62274 compare points rest on 20000 random cycles
   PASS  gatesim      14 of 14 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 974 s
         all: 29 of 30 caught; control: 16 of 20 caught
   PASS  coverage     3 of 3 items passed, 403 s
         lines 99.419 % (855 of 860), branches 98.466 % (321 of 326)
   PASS  goals        6 of 6 items passed, 0 s

The setup slack of 0 ns is the check of the SRAM read latches while they
borrow. The paths behind the latches are given in *SRAM read and write
margins*. Paths through the SRAMs, and the SRAMs' share of power and drop,
rest on the macro's typical-only model and are estimates. The DRC and LVS
decks treat the SRAM as a black box, and density was not checked.

The bench and mutation figures are those of the bench at commit e1c04c5.
Two bench checks came after this run, on ``hrdata`` and on the window
after a sample reset. With them, at commit d6911a0, sign-off's design and
bench checks pass (11 of 11 items), the gate-level check passes on this
layout (14 of 14), the mutation check catches 29 of 30 and 18 of 20
mutants and coverage is unchanged (``--only`` runs, not a whole run;
*Mutants*).

Own checks
----------

``make own-checks`` in the same run passed every check:

.. code-block:: text

   make check:  0 misses (outline, SRAM rows, halos, pins, layers, 16 chains of 610, 1330 and 1331 flops)
   scan_shift: pass, 16 chains (lengths 610/1330/1331) give 1431 random bits back at their length
   sim-reset: pass, resets workload with no unknown control output after reset
   check_gating: pass, 96.1% of 20571 flops gated (floors 90% overall, 75% a gated unit), 170 SRAM clock pins and latches gated
   check_straps: pass, VPWR and VGND alternate at 180 um a net, 3.2 um wide, over the whole core
   check_skew: pass at the slow corner, skew within 1.000 ns, SRAM lead 1.009 to 1.383 ns
   check_skew: pass at the fast corner, skew within 1.000 ns, SRAM lead 0.391 to 0.557 ns
   routed layout setup: worst slack 0.000 ns, total 0.000 ns, met
   routed layout hold: worst slack 0.132 ns, total 0.000 ns, met
   detailed route: 0 violations, clean

The skew check reads the layout after the clock tree, so its insertion
delays (4.25 to 4.96 ns at the slow corner, skew 0.709 ns) and leads are
the tree's own estimate. Global route ended with 155 tracks on 154 gcell
edges over the adjusted capacity (*Global route overflow*), and detailed
routing with 0 violations.

The hand-off views (GDS, LEF, netlist, Liberty at ss, tt and ff, SPEF of
the three corners, SDC) were written by ``make handoff`` in the same run.
The slow Liberty's ``minimum_period`` for ``clk_sample`` reads 9.931 ns.

Release run
-----------

``signoff run signoff/bullace_acq.toml --release`` ran afterwards on the
same layout, with the recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2820 s
   SIGNOFF PASS bullace_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Repeat at commit da1bcc8
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout of
commit da1bcc8, whose changes since e1c04c5 leave the frozen design's RTL,
constraints and layout scripts as they were (they touch the ECO, the bench,
the hand-off's SDC list, CI and the documents). The rebuilt ``6_final.def`` has the same MD5 sum as the
one of e1c04c5 (``14daa129...``), and the whole sign-off gave the same
verdict and main figures:

.. code-block:: text

   SIGNOFF PASS bullace_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=194.54 period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.078038 ...

Every own check passed again, with the same lines as above. The bench of
commit d6911a0 killed 29 of 30 mutants and 18 of 20 control mutants, and
its seven runs took 67 s in the bench check while CI ran beside it.

The release run was repeated from a checkout of commit 51dec77 on the same
layout, with the figures that the run of da1bcc8 recorded:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2111 s
   SIGNOFF PASS bullace_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
