Reset crossings repaired: RTL, cases and the three layouts
==========================================================

This record covers the repair of the reset crossings between ``clk_sample``
and ``clk_fabric`` and the layouts of all three configurations made from the
repaired RTL. The rule is in *Bullace-ACQ specification*, Clocks, resets and
crossings: each domain sees the other's reset only as data that has passed a
synchronizer on its own clock, and no register takes the other domain's
reset in the middle of its cycle.

Cause
-----

Before commit 44c949c the fabric reset cleared the sample side of
``acq_cdc`` through a reset synchronizer on ``clk_sample``, and the sample
reset reached the fabric through one on ``clk_fabric``. Either reset could
thus clear registers of the other domain at any point of that domain's
cycle. Commits 44c949c, e7b5772 and 5010167 gave each domain's crossing
registers its own reset only, made the window handshake wait out a settle
after either reset and answer a cut lane read to nobody, and showed
``rst_sample_n`` to the fabric through a reset synchronizer and two more
flops.

Three words that one domain takes as data from the other still had the
other domain's reset after those commits:

- ``answer_busy`` (sample domain, cleared by the sample reset), which the
  fabric takes when its acknowledge synchronizer shows the acknowledge. When
  the sample reset reached ``answer_busy`` and the acknowledge synchronizer
  before a ``clk_fabric`` edge and the fabric's view of the sample reset one
  edge later, a WINDOW read answered busy ended OKAY with the previous
  read's word.
- ``request_lane`` and ``request_lag`` (fabric domain, cleared by the fabric
  reset), which the sample domain takes when it sees the request.
- the configuration registers (fabric domain, cleared by the fabric reset),
  which the sample domain copies at a start in the cycles before the falling
  enable has passed its synchronizer.

The fourth RTL step (commit e696c2b) moves ``answer_busy``, ``request_lane``
and ``request_lag`` to blocks with no reset, and gives the sample domain a
held copy of the configuration with no reset. The held copy follows the
registers only after the enable sent to the sample domain has been low for
four ``clk_fabric`` cycles clear of the fabric reset, and the enable goes
out again only then, in the cycle of the copy's last change.

Cases
-----

``make reset-split`` runs cases a to h of the reset-split bench
(*Bullace-ACQ verification plan*, Reset crossings). On commit e696c2b all
eight pass, in about 6 s together:

.. code-block:: text

   reset_split f: PASS, idle read of lag 5 OKAY with 0007fff8, differing at the edge:
     u_sample_reset_fabric_sync.stage1 u_cdc.u_acknowledge_sync.stage1, busy window read
     ended with ERROR 4.5 clk_fabric cycles after the reset
   reset_split g: PASS, the configuration copy equal in both copies
   reset_split h: PASS, the window lane and lag equal in both copies
   reset-split: pass, cases a b c d e f g h

``make reset-split-cases`` runs each case on a copy of the RTL with its
earlier form patched back (``tests/cases/reset_split``), and each fails as
expected:

.. code-block:: text

   reset_split a: FAIL, fe_agc_hold still 1 7679 cycles after the reset
   reset_split b: FAIL, no result within 3225 cycles of the strobe, STATUS.BUSY 1
   reset_split c: FAIL, hreadyout still 0 1000 clk_fabric cycles after the read
   reset_split d: FAIL, read of lag 45 after a fabric reset at 3.5 ns got OKAY with 020d0157
     (lag 44's word), not its own word 000a0003
   reset_split e: FAIL, the fabric never saw a 3 ns sample reset
   reset_split f: FAIL, busy window read across a sample reset ended OKAY with 0007fff8,
     the idle read's word
   reset_split g: FAIL, the configuration copy took the fabric reset at the edge:
     u_config.symbols u_config.code differ between the copies
   reset_split h: FAIL, the window lane and lag took the fabric reset at the edge:
     u_cdc.rd_lane u_cdc.rd_lag differ between the copies

Cases f to h also fail on the whole RTL of commit a6805f8, the commit
before the fourth step. ``make sim`` (BENCH PASS, latency 708 on the
workload) and ``make sim-reset`` pass on commit e696c2b.

Layouts
-------
All three layouts were made once from the repaired RTL of commit e696c2b,
with the layout changes named below, on this machine at four threads a
run. Earlier tries in the same pass that did not land are listed first,
because they decided the layout changes.

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - DEF MD5
     - Result
   * - Five-lane, RTL alone
     - e696c2b
     - a7fb002c...
     - whole sign-off SIGNOFF FAIL on electrical alone: ``port_buffers``,
       hwdata[8] and hwdata[9] meet logic with no buffer (a NOR gate and an
       inverter that the timing-driven placement put on the pins); all
       other 28 checks passed. Its ECO closed at its own extraction.
   * - Five-lane, port buffers put back before the placed repair
     - 3e1a4f6
     - 6cad1980...
     - not signed off: the whole placement moved, and the ECO from it left
       the read selects of lanes 0 and 4 0.10 and 0.01 ns short of their
       SRAMs' clocks and a sample clock trunk at 0.78 ns slew at ss after
       three last-miss rounds. A clock buffer in front of the five SRAM
       gates, tried in the ECO, cost the latched reads 0.49 ns and was not
       kept.
   * - Derivative, first
     - e696c2b
     - 7478335e...
     - ``signoff run --only slack,electrical``: setup -0.414 ns at ss func
       (177 endpoints, lane 5's read latches to ``sum_word``), fe_acquired
       output -0.215 ns, 7 pins over slew at ss; the worst, 1.862 ns,
       at the sample reset tree's top link, whose repeaters had all been
       pushed back to the driver along an SRAM row.
   * - Five-lane, port buffers put back on the routed block
     - bcc169d
     - f77f1fbf305419cf0fd15f4da8cd7944
     - **whole sign-off SIGNOFF PASS, 29 checks**, recorded
       (``runs/signoff.csv``). The routed repair put a buffer on 60 input
       ports whose net did not end at exactly one ``buf`` or ``clkbuf``
       cell (most ended at a delay cell that hold repair had made of the
       port buffer) and routed them again; the flow read setup 0.000 and
       hold +0.143 ns after it.
   * - Derivative, second, after the reset tree's links avoid SRAM rows
       and with port buffers put back before the placed repair
     - 2340dea
     - 46b653d5e68203fcfb69ad711256f5b8
     - ``signoff run --only slack,electrical``: **SIGNOFF FAIL**, setup
       -0.160 ns at ss func (23 of 60,089 endpoints, -1.491 ns in all,
       ``u_tree.g_group[4].group_code[27]`` to ``quad_i[3][6]``), 24 pins
       over slew at ss (worst ``rebuffer33011/A`` 1.06 ns). The reset
       tree's top link no longer shows. The flow's routed repair had ended
       at -0.313 ns in its functional mode (132 endpoints). Not closed;
       listed as ``l12_reset_crossings_closure`` in ``signoff/pending``.

The third derivative layout (commit bcc169d) was stopped by mistake during
its routed ECO, and the fourth was started from global route after the
routed port-buffer mend learned to leave nets kept at placement (commit
2340dea): the fourth's routed repair had stopped with RSZ-3003 on
fe_sample[17], whose kept buffer hold repair had made a delay cell.

Frozen design: whole sign-off
-----------------------------

``signoff run signoff/bullace_acq.toml --record -j 6`` on the layout of
commit bcc169d (DEF MD5 f77f1fbf...):

.. code-block:: text

   SIGNOFF PASS bullace_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=708 bench_sample_rate_msps=499.2 synth_cells=91237 die_area_um2=3.672e+06
            core_area_um2=3.4504e+06 cell_area_um2=1.2179e+06 wire_length_um=4.5268e+06 power_mw=189.44
            period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.1348 timed_endpoints=90308 exceptions=10
            excepted_endpoints=3802 max_delays_ns=70.016 die_aspect_ratio=1.5012
   PASS  slack: 48 of 48 items passed
         setup/func/ss_100C_1v60: 0 ns (at least 0), g_lane[0].u_lane.u_bank.u_macro/dout1[0] to g_lane[0].u_lane.u_bank.g_hold[0].u_latch/D
         hold/func/ff_n40C_1v95: 0.1348 ns (at least 0), u_presum.g_entry[14].value_i[3]$_DFF_P_/Q to u_input.g_copy[1].word[29]$_DFF_P_/SCD
   PASS  electrical: 19 of 19 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst g_lane[1].u_lane.u_bank.u_macro/addr0[8] 0.4699 ns (at most 0.75)
   PASS  clocks: 16 of 16 items passed
         port_skew/func/ss_100C_1v60/clk_sample: 0.20123 ns (at most 0.5), 0 of 144 port registers over
   PASS  crossings: 6 of 6 items passed
         qualified/u_regs.cfg_*: 530 crossings
         reset/rst_sample_n: 4 crossings
         note: listed with a reason, and not verified: other/rst_sample_n
   PASS  ir: drop/VGND 0.14461 %, drop/VPWR 0.25328 % (at most 3)
   PASS  power: total 189.4 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  mutants: all 29 of 30 caught (1 proved equivalent); control 18 of 20 caught (1 proved equivalent)
   PASS  coverage: lines 98.886 % (888 of 898), branches 97.384 % (335 of 344)
   PASS  bench: 11 of 11 items passed; the runs took 67 s in all (over the 40 s aim)
   PASS  drc, lvs, routing, antenna, placement, macros, grid, equiv, rtl, gatesim, structure, size, sdc,
         constrained, exceptions, corners, parasitics, design, lock, goals

The setup slack of 0 ns is the read into the SRAM latches while they borrow,
and rests on the macro's typical-only model, as do power and drop: those
figures are estimates. Among the surviving mutants, one holds ``rd_valid``
at 1 in ``reading && rd_valid`` of the window answer's capture; the
answer is then loaded every cycle of a lane read and last at its
``rd_valid``, and the fabric takes it only after the acknowledge, so no
port can show the difference. It was reasoned about, not proved, and is
listed here as a weakness of the mutant set rather than of the bench.

Own checks and views of the frozen design: ``make own-checks THREADS=2``
passed every check (floorplan and placement, scan shift through 16 chains,
four-state reset, gating 96.2% of 20,925 flops, straps, skew 0.402 ns at ss
with SRAM lead 1.080 to 1.703 ns and 0.429 to 0.705 ns at ff, layout slack
0.000 and hold +0.149 ns with a clean detailed route). ``make handoff``
wrote the views; the slow view gives ``clk_sample`` a ``minimum_period`` of
9.770 ns, and ``rst_fabric_n`` now has checks against ``clk_fabric`` alone.

ECO on the updated kit
----------------------

``make eco`` from the frozen layout above: the last-miss rounds ended at
setup 0.000 and hold +0.157 ns at its scaled extraction, slew 0
(DEF MD5 c1482811108ce6d21119895a2c4cf2c6). ``make eco-checks``: no banned
cell among 257,160 instances; 3,475 of 135,719 instances touched (2.56%,
limit 5%) besides 1,072 for the banned cells; the routed netlist proved
equal to the RTL.

``runs/routed.png`` is ``make pictures`` of the frozen layout above (DEF
MD5 f77f1fbf...). ``runs/routed_l12.png`` still shows the derivative's
ninth layout, of the earlier RTL.

``signoff run signoff/bullace_acq_eco.toml --record -j 6`` on that ECO:

.. code-block:: text

   SIGNOFF PASS bullace_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_latency_cycles=708 bench_sample_rate_msps=499.2 synth_cells=91237 die_area_um2=3.672e+06
            core_area_um2=3.4504e+06 cell_area_um2=1.2324e+06 wire_length_um=4.5624e+06 power_mw=194.85
            period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.15409 timed_endpoints=90308 exceptions=10
            excepted_endpoints=3802 max_delays_ns=70.016 die_aspect_ratio=1.5012
   PASS  slack: 48 of 48 items passed
         setup/func/ss_100C_1v60: 0 ns (at least 0), g_lane[0].u_lane.u_bank.u_macro/dout1[0] to g_lane[0].u_lane.u_bank.g_hold[0].u_latch/D
         hold/func/ff_n40C_1v95: 0.15409 ns (at least 0), g_lane[4].u_lane.parts_q[7]$_DFF_P_/Q to g_lane[4].u_lane.square_q[7]$_DFF_P_/D
   PASS  electrical: 19 of 19 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst g_lane[3].u_lane.u_bank.u_macro/addr1[6] 0.5437 ns (at most 0.75)
   PASS  clocks: port_skew/func/ss_100C_1v60/clk_sample 0.34098 ns (at most 0.5)
   PASS  frozen: 5 of 5 items passed
   PASS  ir: drop/VGND 0.14456 %, drop/VPWR 0.25278 % (at most 3)
   PASS  power: total 194.8 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  mutants, coverage, bench, drc, lvs, routing, antenna, and every other check run

``make handoff-eco`` then wrote the ECO's views.

CI
--

A clean clone of commit 194ff07, ``.ci/run`` with an empty HOME: 20 steps
passed, 0 failed, in 1,733 s, beside the ECO's sign-off. A first attempt in
another folder was spoiled by a stopped earlier start that still wrote into
it, and is not counted.
