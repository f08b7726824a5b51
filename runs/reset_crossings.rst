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
       at -0.313 ns in its functional mode (132 endpoints). Its routed ECO
       result is where the last stage below starts.
   * - Derivative, last stage
     - b9cd6d6
     - 90d417dc618d67317f8188d60f674558
     - whole sign-off **SIGNOFF FAIL** on slack alone: setup -0.074 ns at
       ss func on 6 of 60,089 endpoints (-0.270 ns in all), lane 4's
       partial products; electrical 19 of 19, clocks 16 of 16 and every
       other check run by then passed. The run was stopped after
       ``ir``, before ``routing``, ``lvs`` and ``drc``.
   * - Derivative, last stage with clock delay cells
     - e558205
     - d0ecc2b702ee36f58d36230d206c909e
     - whole sign-off **SIGNOFF FAIL** on drc alone, 28 checks passed: two
       markers of ct.1_b (an mcon longer than 0.17 um) at (1,852.53,
       896.15) um inside ``u_control.last_word[0]``, where the router's
       contact to the li1 part of its ``SET_B`` pin overlapped the cell's
       own. Slack 48 of 48 (setup 0.000 ns, the latch-borrowing SRAM
       read; hold +0.114 ns), electrical 19 of 19, clocks 16 of 16, LVS
       and every other check passed. A clean clone of the commit rebuilt
       the same DEF.
   * - Derivative, last stage with that cell mirrored in place
     - b85aa92
     - 8728ddecdcb45b16d03a60cb99a6293e
     - **whole sign-off SIGNOFF PASS, 29 checks**, recorded
       (``runs/signoff.csv``); DRC clean. A clean clone of the commit
       rebuilt the same DEF.

The third derivative layout (commit bcc169d) was stopped by mistake during
its routed ECO, and the fourth was started from global route after the
routed port-buffer mend learned to leave nets kept at placement (commit
2340dea): the fourth's routed repair had stopped with RSZ-3003 on
fe_sample[17], whose kept buffer hold repair had made a delay cell.

Derivative: the last stage
--------------------------

Sign-off's parasitics on the second derivative layout showed the code
tree's quads taking the group codes from the tree's free branch with their
own clock about 0.5 ns early, and 24 pins over the slew limit: input ports
whose only buffer the timing-driven placement had put up to 1.1 mm from the
pin, the far SRAM isolating buffers of one trunk net, and two links of the
sample reset's tree. ``flow/route/route_last.tcl`` takes these on the
routed ECO's database (``5_2_eco.odb``) as a stage of its own, so that it
can run again alone. Its forms, in the order tried; "subset" is ``signoff
run signoff/bullace_acq_l12.toml --only slack,electrical,clocks`` with its
own ``--out``, and "flow" is the stage's own report in the functional mode
on its own extraction:

.. list-table::
   :header-rows: 1

   * - Form
     - DEF MD5
     - Result
   * - Copies of the trunk driver for the far SRAM isolating buffers, setup
       repair rounds
     - not kept
     - flow -0.48 ns: the lanes under the lightened trunk net took their
       clock about 0.3 ns early, and lanes 8 to 11's read enables missed.
       Not signed off.
   * - Delay cell after the code tree's gate; ``clkinv_16`` on the trunk
       net; three rounds of sizing in place; port buffers legalised
       straight in from the pin
     - cef00aed3f018643cef320bee476d8cf
     - subset: setup -0.083 ns (9 endpoints, ``u_control.ps_valid`` to
       pre-summer entry 338 and lane 4's partial products, -0.404 ns in
       all); 6 pins over the slew limit (worst 0.827 ns at a port
       buffer's input, 1,020 to 1,240 um of wire from the scan pins);
       clocks passed (port skew 0.494 ns)
   * - Port buffers where the port's old route first left the SRAM rows,
       with twice the spacing on the pin's wire, and the routed repair
     - 0bc8f8823a638dae6b987a8c49654403
     - flow limits: ``hwdata[30]`` at 0.86 ns on 1,049 um of wire; its
       subset was stopped
   * - Port buffers at the mouth of the gap between SRAMs nearest the pin
       (630 to 856 um of wire)
     - 067c0d10922d7df1a010120cd8c50846
     - subset: electrical 19 of 19, clocks 16 of 16 (port skew
       ``clk_sample`` 0.4956 ns, clock pins 133.8 ps), setup -0.055 ns (6
       endpoints, lane 4's ``parts_i[15]`` behind a ``fa_1`` that had no
       room to grow, and pre-summer entry 338), hold +0.130 ns
   * - Sizing that let legalisation move the sized cells
     - not kept
     - flow -1.25 ns after the first round; stopped
   * - Sizing that may grow a cell to the left where its right has no
       room (commit b9cd6d6)
     - 90d417dc618d67317f8188d60f674558
     - flow -0.303 ns (the ``fe_acquired`` output, whose budget sign-off
       meets), -2.706 ns in all; whole sign-off failed slack alone, -0.074
       ns on lane 4's partial products (table above)
   * - A ``clkbuf_2`` in front of the clock pin of each register that
       still misses (commit e558205)
     - d0ecc2b702ee36f58d36230d206c909e
     - flow -0.303 ns, -0.768 ns in all, hold +0.119 ns; subset: slack 48
       of 48, electrical 19 of 19, clocks 16 of 16 (port skew
       ``clk_sample`` 0.498 ns at ss), hold +0.114 ns; whole sign-off
       failed drc alone (table above)
   * - ``u_control.last_word[0]`` mirrored in place, its 6 nets routed
       again (commit b85aa92)
     - 8728ddecdcb45b16d03a60cb99a6293e
     - flow -0.303 ns, -0.767 ns in all, hold +0.119 ns; the kit's DRC
       deck on a 30 um clip around the spot: two ct.1_b markers on the
       layout before, none after; whole sign-off below

The misses that the sixth form left lie on lane 4's squares. Lane 4's SRAM
stands at the left of the middle row (x 182 to 865 um), its sum registers
at x 1,500 to 1,580 um and its partial products' logic at x 2,600 um, in
the band below the middle row; each path carries about 1.1 mm of wire over
chains of repeaters, and one of them a buffer that the routed ECO had put
at the far end of a detour, 490 um below the band (timing of the final
database in the place-and-route tool with sign-off's ss parasitics). The
flow's own view saw the same registers short (-0.134 ns at worst) and
neither sizing nor the routed repair shortened the chains. So the stage
ends by delaying the clock of each register that still misses in the
functional mode by a ``clkbuf_2`` of its own (0.19 ns at ss), where the
register's outputs keep 1.0 ns of setup slack and its delayed clock stays
no later than the latest register clock of the block. 24 registers took
one: partial products (eight of lane 4's and one of lane 5's), the lanes'
registered read enables (11) and four read selects; the code tree's
``half_i[0][10]``, whose clock is among the latest, did not. A better cure,
which this pass does not make, is a placement that keeps lane 4's squares
near its sums.

That layout then failed sign-off's DRC on two markers of ct.1_b inside
``u_control.last_word[0]``: the router had reached the li1 part of its
``SET_B`` pin (on the sample reset tree's net) through a contact that
overlapped the cell's own contact, which the router's check does not see.
No site beside the cell was free, so the stage mirrors the cells that the
settings name (``ROUTE_LAST_FLIP_CELLS``) in their place and routes their
nets again; the kit's DRC deck on a 30 um clip around the spot found the
two markers before the change and none after. Clean clones of commits
b9cd6d6 and e558205 each rebuilt their layout from synthesis with the
same DEF MD5 (22 minutes at the settings' five threads).

Derivative: whole sign-off
--------------------------

``signoff run signoff/bullace_acq_l12.toml --record -j 8`` on the layout
of commit b85aa92 (DEF MD5 8728ddecdcb45b16d03a60cb99a6293e), in 3,303 s
beside the own checks and a clean-clone build:

.. code-block:: text

   SIGNOFF PASS bullace_acq_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=712 bench_sample_rate_msps=499.2 synth_cells=1.265e+05 die_area_um2=6.929e+06
            core_area_um2=6.6328e+06 cell_area_um2=1.8144e+06 wire_length_um=8.5929e+06 power_mw=370.31
            period_ns=10.016 setup_slack_ns=0 hold_slack_ns=0.11431 timed_endpoints=1.2388e+05 exceptions=10
            excepted_endpoints=4568 max_delays_ns=70.016 die_aspect_ratio=1.5007
   PASS  slack: 48 of 48 items passed
         setup/func/ss_100C_1v60: 0 ns (at least 0), g_lane[0].u_lane.u_bank.u_macro/dout1[0] to g_lane[0].u_lane.u_bank.g_hold[0].u_latch/D
         output_setup/func/ss_100C_1v60: 0.1692 ns (at least 0), u_input.fe_acquired$_DFF_PP0_/Q to fe_acquired
         recovery/func/ss_100C_1v60: 1.4443 ns (at least 0), u_sample_reset.stage2$_DFF_PN0_/Q to g_lane[8].u_lane.fp_found$_DFFE_PP0P_/RESET_B
         hold/func/ff_n40C_1v95: 0.11431 ns (at least 0), g_lane[4].u_lane.parts_i[4]$_DFF_P_/Q to g_lane[4].u_lane.parts_i[15]$_DFF_P_/SCD
   PASS  electrical: 19 of 19 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst g_lane[3].u_lane.u_bank.u_macro/addr1[8] 0.5861 ns (at most 0.75)
   PASS  clocks: 16 of 16 items passed
         port_skew/func/ss_100C_1v60/clk_sample: 0.49823 ns (at most 0.5), g_lane[11].u_lane.peak_mag[24]$_DFFE_PP_/CLK at 5.62, mean 5.122
         slew/func/tt_025C_1v80: 133.06 ps (at most 150), u_regs.cfg_detect_min[19]$_DFFE_PP_/CLK
   PASS  ir: drop/VGND 0.22478 %, drop/VPWR 0.25639 % (at most 3)
   PASS  power: total 370.3 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  mutants: all 29 of 30 caught (1 proved equivalent, 1 set aside); control 19 of 20 caught (1 proved equivalent)
   PASS  coverage: lines 99.204 % (997 of 1005), branches 97.917 % (376 of 384)
   PASS  bench: 12 of 12 items passed (latency 712 on the workload, 1,208 at most)
   PASS  drc: 236 KLayout rules, no marker; lvs: 339,710 instances, 180,023 nets and 245 ports compared
   PASS  equiv, rtl, gatesim, routing, antenna, crossings, placement, macros, grid, structure, size, sdc,
         constrained, exceptions, corners, parasitics, design, lock, goals

The setup slack of 0 ns is the read into the SRAM latches while they
borrow, and rests on the macro's typical-only model, as do power and drop:
those figures are estimates. The port skew of ``clk_sample`` at ss,
0.498 ns against 0.5, leaves 2 ps. The rtl check notes that 188 of its
86,744 compare points rest on 20,000 random cycles rather than a proof
(lane 0's partial products among them). Two mutants survive: the
``rd_valid`` one of the window answer that the five-lane run below
describes, and one that holds ``g_channel[0]``'s ``start`` at 1 in
``start | abort`` in the logic of lane 2's enable, which was not analysed
in this pass and is listed here as an open weakness of the bench or of the
mutant set.

Own checks of the derivative: ``make l12-own-checks THREADS=2`` on the
same layout with this run's parasitics, in 5 minutes, exit 2 on one miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, scan shift, four-state reset, gating, straps
     - pass; 16 chains (1,028, 1,831 and 1,832 flops), 96.1% of 28,505
       flops gated
   * - ``make l12-skew`` (the tree's own estimate)
     - pass, 0.904 ns at ss and 0.352 ns at ff, leads 0.657 to 2.390 ns
       at ss
   * - ``make skew-routed`` (sign-off's parasitics)
     - **misses at ss**: 1.034 ns (insertion 5.084 to 6.118 ns) against
       1.0 ns; passes at ff (0.437 ns); leads 0.502 to 2.278 ns at ss and
       0.214 to 0.953 ns at ff; listed as ``l12_tree_skew``
   * - ``make sram-paths`` (sign-off's parasitics, estimates)
     - read behind the latches 0.027 ns at least at ss (lane 6), read
       address 3.234 ns and write setup 1.103 ns at least (lane 4)
   * - ``make l12-banned``
     - pass, none of 12 banned cells among 126,515 synthesized and
       339,710 final instances
   * - layout slack (``check_slack.py --prefix l12_``)
     - pass with two listed rows: setup -2.664 ns with scan free
       (``l12_flow_setup_slack``) and hold -0.042 ns at ``scan_out[2]``
       with both corners in one session (``l12_flow_hold_slack``), which
       holds +0.28 ns with the fast corner alone and sign-off's ff
       parasitics; detailed route clean
   * - ``make l12-bench-long``
     - pass, 1,017 cycles

``make l12-handoff`` then wrote the views (GDS, LEF, netlist, Liberty at
ss, tt and ff, SPEF of three corners, SDC) into ``build/l12/handoff`` in
2 minutes; they are not committed.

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
MD5 f77f1fbf...). ``runs/routed_l12.png`` is the same picture script's
image of the derivative's signed-off layout (DEF MD5 8728ddec...).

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
