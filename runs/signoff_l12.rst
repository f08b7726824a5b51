Sign-off of the twelve-lane derivative
======================================

Layout of the repaired reset crossings
-------------------------------------

``signoff run signoff/bullace_acq_l12.toml --record -j 8`` on the layout
that ``make l12-layout`` built at commit b85aa92 (DEF MD5
8728ddecdcb45b16d03a60cb99a6293e; a clean clone of the commit rebuilt the
same DEF) ended in SIGNOFF PASS with 29 checks passed, in 3,303 s, and its
figures went into ``runs/signoff.csv`` under ``bullace_acq_l12``. Its
excerpt, its own checks and the layouts tried before it are in
``runs/reset_crossings.rst``. The sections below are of the earlier RTL.

Ninth layout
------------

``signoff run signoff/bullace_acq_l12.toml --record`` ran for 77 minutes
on layout 9 (``runs/closure_l12.rst``), built by ``make l12-layout`` in
``build/l12`` at commit 67992ec (DEF MD5
0c98e4c6398df107be502b79e10c375a), beside the own checks, a clean-clone
rebuild and a CI run. It ended in SIGNOFF PASS with 29 checks passed, and
its figures went into ``runs/signoff.csv`` under ``bullace_acq_l12``. A
clean clone of the same commit rebuilt the same ``6_final.def`` with
``make l12-layout`` in 20 minutes.

::

    PASS  bench        12 of 12 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  coverage     3 of 3 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  gatesim      16 of 16 items passed, 949 s
    PASS  electrical   19 of 19 items passed, 1116 s
    PASS  slack        48 of 48 items passed, 1136 s
    PASS  power        4 of 4 items passed, 1392 s
    PASS  clocks       16 of 16 items passed, 1548 s
    PASS  ir           2 of 2 items passed, 1579 s
    PASS  routing      6 of 6 items passed, 2035 s
    PASS  lvs          10 of 10 items passed, 2581 s
    PASS  drc          3 of 3 items passed, 4603 s
    SIGNOFF PASS bullace_acq_l12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 8
     - Layout 9
   * - Setup at ss, functional mode
     - -0.521 ns (16 endpoints)
     - 0.000 ns (the latch-borrowing SRAM read, an estimate)
   * - Recovery at ss
     - -0.165 ns (21 pointer resets)
     - +1.207 ns (``g_channel[2]``, through the reset tree)
   * - Hold, worst (ff)
     - +0.144 ns
     - +0.145 ns
   * - ``clk_sample`` port skew at ss, tt, ff
     - 0.752, 0.445, 0.300 ns
     - 0.334, 0.173, 0.128 ns
   * - Clock pins at tt, worst slew
     - 136.7 ps
     - 135.5 ps
   * - Pins over the slew limit at ss
     - 36
     - 0 (worst 0.553 ns, an SRAM address pin)
   * - Static IR drop, VPWR and VGND
     - 0.257%, 0.225%
     - 0.257%, 0.225%
   * - Power on the workload at tt
     - 364.6 mW
     - 365.8 mW
   * - Wire length
     - 8.62 m
     - 8.68 m

Own checks on this layout
-------------------------

``make l12-own-checks`` ran on the same layout with this run's parasitics
in 7.5 minutes and failed on one check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make l12-check`` (floorplan, pins, scan)
     - pass, 16 chains of 1,831 or 1,832 flops and 673 on ``clk_fabric``
   * - scan shift
     - pass, 1,932 random bits back through every chain
   * - four-state reset (``resets``, ``workload``)
     - pass
   * - gating
     - pass, 96.1% of 28,151 flops gated, 408 SRAM clock pins and latches
   * - straps
     - pass
   * - ``make l12-skew`` (the tree's own estimate)
     - **fails at ss**, skew 1.307 ns (insertion 5.738 to 7.045 ns); passes
       at ff (0.578 ns); leads 1.131 to 3.103 ns at ss
   * - ``make skew-routed`` (sign-off's parasitics)
     - pass at ss (skew 0.833 ns, insertion 5.070 to 5.903 ns, leads 0.962
       to 2.768 ns) and at ff (0.313 ns, leads 0.389 to 1.045 ns)
   * - ``make sram-paths`` (sign-off's parasitics)
     - pass at ss and ff: read behind the latches 0.170 ns at least
       (lane 11), read address 2.259 ns at least, write setup 2.074 ns at
       least at ss (estimates)
   * - ``make l12-banned``
     - pass, none of 12 banned cells among 126,195 synthesized and 331,123
       placed instances
   * - layout slack (``check_slack.py --prefix l12_``)
     - -1.022 ns at the end of the flow with scan free, listed as
       ``l12_flow_setup_slack``; detailed route clean
   * - ``make l12-bench-long``
     - pass, 1,017 cycles

Release run from a clean clone
------------------------------

``make l12-signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
7e7857e rebuilt layout 9 (the same DEF MD5, 0c98e4c6...) and ran the
release run on it in about 50 minutes, beside layout trials of the
derivative (``runs/release_check.rst``):

::

    PASS  bench        12 of 12 items passed, 70 s
    PASS  gatesim      16 of 16 items passed, 570 s
    PASS  electrical   19 of 19 items passed, 781 s
    PASS  slack        48 of 48 items passed, 788 s
    PASS  clocks       16 of 16 items passed, 1071 s
    PASS  lvs          10 of 10 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 2984 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bullace_acq_l12: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its own checks gave the figures of the table above again, the skew check
on the tree's database failing at ss with 1.307 ns, and ``make
l12-handoff`` wrote the hand-off views.

Release run
-----------

``signoff run signoff/bullace_acq_l12.toml --release`` from a checkout of
commit 7461e26, on the same layout, ran for 77 minutes and compared its
figures with those recorded above:

::

    PASS  drc          3 of 3 items passed, 4228 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bullace_acq_l12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Eighth layout
-------------

``signoff run signoff/bullace_acq_l12.toml --record -D layout=FOLDER`` ran
for 67 minutes on layout 8 (``runs/closure_l12.rst``), built by ``make
l12-route`` at commit df79536 in a scratch folder, with the RTL of commit
b4d757d, on the updated kit. ``make l12-route`` in ``build/l12`` then built
the same ``6_final.def`` (MD5 eb6b88eac28a7d1b93abc298d770b6d5). It ended
in SIGNOFF OPEN with 26 checks passed and three open under their rows of
``signoff/pending``: slack, clocks and electrical. The figures went into
``runs/signoff.csv`` under ``bullace_acq_l12``.

::

    PASS  bench        12 of 12 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  gatesim      16 of 16 items passed, 1031 s
    OPEN  electrical   17 of 19 items passed, 1098 s
            fail slew/func/ss_100C_1v60: 36 pins over; worst rebuffer21784/A 1.062 ns (at most 0.75)
    OPEN  slack        46 of 48 items passed, 1141 s
            fail recovery/func/ss_100C_1v60: -0.16484 ns (at least 0), u_sample_reset.stage2$_DFF_PN0_/Q to u_presum.pointer[387]$_DFF_PP0_/RESET_B; 21 of 1752 endpoints miss
            fail setup/func/ss_100C_1v60: -0.52076 ns (at least 0), u_tree.g_group[5].sum_q[0]$_DFF_P_/Q to u_tree.half_q[1][8]$_DFF_P_/D; 16 of 59023 endpoints miss
    PASS  power        4 of 4 items passed, 1294 s
    OPEN  clocks       15 of 16 items passed, 1464 s
            fail port_skew/func/ss_100C_1v60/clk_sample: 0.75207 ns (at most 0.5), g_lane[8].u_lane.peak_mag[31]$_DFFE_PP_/CLK at 6.646, mean 5.894; 5 of 144 port registers over
    PASS  ir           2 of 2 items passed, 1487 s
    PASS  routing      6 of 6 items passed, 1768 s
    PASS  rtl          7 of 7 items passed, 1994 s
    PASS  lvs          10 of 10 items passed, 2471 s
    PASS  drc          3 of 3 items passed, 4007 s
    SIGNOFF OPEN bullace_acq_l12 (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,219.54 x 2,146.08 um, 6.909 mm2, aspect 1.5002
   * - Cells synthesized / placed
     - 126,183 / 173,996 (at most 232,000 synthesized)
   * - Setup, worst, ss, functional mode
     - -0.521 ns on 16 endpoints (code tree, lanes' squaring)
   * - Recovery, worst, ss
     - -0.165 ns on 21 pre-summer pointer resets
   * - Hold, worst (ff)
     - +0.144 ns
   * - Port skew, clk_sample
     - 0.752 ns at ss (at most 0.5), 0.445 ns at tt, 0.300 ns at ff
   * - Clock pins' slew at tt
     - 136.7 ps at most (at most 150)
   * - Power on the workload (tt)
     - 364.6 mW (152.0 mW of it the SRAMs, an estimate)
   * - Static IR drop
     - 0.257% (VPWR), 0.225% (VGND)
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - Bench
     - 8 runs (12 items) pass in 46 s on a shared machine; latency 712 on
       the workload, 1,208 at worst
   * - Mutants, coverage
     - 29 of 30 and 19 of 20; 99.7% of lines, 98.9% of branches

By class. The setup misses lie inside the code tree (sums to halves and
group codes to quads, through chains of full adders of about 1 ns each at
ss) and in the lanes' squaring pipeline; the recovery misses end at the
pre-summer's pointer resets, whose fan-out from ``u_sample_reset`` the
repairs built as chains of buffers. No SRAM path misses. The tree reaches
lane 8's result registers 0.75 ns after the port registers' mean at ss.
The slew misses are on long nets and on the tree's top net.

Own checks on layout 8 (``make l12-own-checks`` run target by target on
the scratch folder, the same DEF):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make l12-check`` (floorplan, pins, scan)
     - pass, 16 chains of 1,831 or 1,832 flops and 673 on ``clk_fabric``
   * - ``make l12-scan-shift``
     - pass, 1,932 random bits back through every chain
   * - four-state reset (``resets``, ``workload``)
     - pass
   * - ``make l12-gating``
     - pass, 96.1% of 28,151 flops gated, 408 SRAM clock pins and latches
   * - ``make l12-straps``
     - pass
   * - ``make l12-skew`` (tree estimate)
     - **fails at ss** (skew 1.307 ns, insertion 5.74 to 7.05 ns), passes at
       ff (0.578 ns); SRAM lead 1.131 to 3.103 and 0.499 to 1.278 ns
   * - ``make skew-routed`` (sign-off's parasitics)
     - **fails at ss** (skew 1.248 ns, insertion 5.73 to 6.98 ns), passes at
       ff (0.527 ns); SRAM lead 1.311 to 3.264 and 0.469 to 1.215 ns
   * - ``make sram-paths`` (sign-off's parasitics)
     - pass at ss and ff: read behind the latches 0.089 ns at least (lane
       0), read address 1.852 ns at least, write setup 1.878 ns at least at
       ss (estimates)
   * - ``make l12-banned``
     - pass, none of 12 banned cells among 126,195 synthesized and 331,349
       placed instances
   * - layout slack (``check_slack.py --prefix l12_``)
     - -1.051 ns at the end of the flow, listed as ``l12_flow_setup_slack``
   * - ``make l12-bench-long``
     - pass, 1,017 cycles

Not run: the release run (``--release``), since the design is not signed
off; ``make l12-handoff`` on this layout.

Seventh layout
--------------

The whole sign-off of layout 7 (commit aaaac03, DEF MD5
b306af861ece05ddfac4d665515736fc) ended in SIGNOFF FAIL with 26 checks
passed: clocks passed (port skew 0.226 ns at ss, clock pins 103.7 ps at
tt), drc failed on two markers of ct.1_b where a routed mcon
overlapped a cell's own, and slack (-0.715 ns on 29 ends, recovery
-0.239 ns on 4) and electrical (22 slew pins at ss) were open. Its straps
and banned-cell checks failed (``runs/closure_l12.rst``).

First attempt
-------------

``signoff run signoff/bullace_acq_l12.toml --record`` ran for 62 minutes on
layout 4 (``runs/floorplan_twelve_lanes.rst``), built by ``make l12-route``
at commit e1771d3 with the RTL of commit 7ed2546, on the updated kit. It
ended in SIGNOFF FAIL with 26 checks passed and three failed: slack, clocks
and electrical. The figures went into ``runs/signoff.csv`` under
``bullace_acq_l12``. The own checks ran on the same layout afterwards.

::

    PASS  drc          3 of 3 items passed, 3719 s
    PASS  lvs          10 of 10 items passed, 2035 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  rtl          7 of 7 items passed, 1644 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  routing      6 of 6 items passed, 1366 s
    FAIL  slack        45 of 48 items passed, 919 s
            fail recovery/func/ss_100C_1v60: -0.038584 ns (at least 0), u_sample_reset.stage2$_DFF_PN0_/Q to u_presum.pointer[134]$_DFF_PP0_/RESET_B; 13 of 1740 endpoints miss
            fail setup/func/ss_100C_1v60: -0.87561 ns (at least 0), g_lane[0].u_lane.in_lag[7]$_DFF_P_/Q to g_lane[0].u_lane.u_bank.u_macro/csb1; 88 of 58891 endpoints miss
            fail output_setup/func/ss_100C_1v60: -0.008264 ns (at least 0), u_input.fe_acquired$_DFF_PP0_/Q to fe_acquired; 1 of 117 endpoints miss
    FAIL  clocks       13 of 16 items passed, 1204 s
            fail port_skew/func/ss_100C_1v60/clk_sample: 0.56012 ns (at most 0.5), u_control.nb_offset_q[0]$_DFF_P_/CLK at 5.987, mean 5.427; 15 of 144 port registers over
            fail slew/func/tt_025C_1v80: 199.46 ps (at most 150), u_detect.g_group_lanes.captured_lane[2][3]$_DFF_P_/CLK; 4 of 28415 pins over
    FAIL  electrical   11 of 19 items passed, 886 s
            fail slew/func/ss_100C_1v60: 33 pins over; worst load_slew76144/A 2.284 ns (at most 0.75), load_slew76147/X 1.833 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew76147/X 436.4 fF (at most 353.4)
    SIGNOFF FAIL bullace_acq_l12 (not signed off): 26 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,214.48 x 2,143.36 um, 6.890 mm2, aspect 1.4997
   * - Cells synthesized / placed
     - 121,694 / 164,442 (at most 232,000 synthesized)
   * - Setup, worst, ss, functional mode
     - -0.876 ns on 88 endpoints (SRAM read enables and addresses, an
       estimate)
   * - Hold, worst (ff)
     - +0.138 ns
   * - Port skew, clk_sample at ss
     - 0.560 ns (at most 0.5)
   * - Clock insertion, mean at ss
     - 5.43 ns
   * - Power on the workload (tt)
     - 361.4 mW (151.9 mW of it the SRAMs, an estimate)
   * - Static IR drop
     - 0.245%
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - Bench
     - 8 runs pass in 38.6 s; latency 712 on the workload, 1,208 at worst
   * - Mutants, coverage
     - 29 of 30 and 19 of 20; 99.7% of lines, 99.1% of branches

By class
--------

Slack. Of the 88 setup misses at ss nearly all end at the SRAMs' read
enable (``csb1``) and read address, with the worst from ``in_lag``
registers. ``make sram-paths`` with sign-off's parasitics gives the read
address setup at ss as -0.876 ns in lane 0, -0.727 ns in lane 8, -0.606 ns
in lane 4 and -0.055 ns in lane 5, and the slack behind the latches as
-0.103, -0.074 and -0.056 ns in lanes 5, 1 and 4; every other margin is
positive, and every lane is positive on both sides at ff. The lanes of rows S and M sit up to
1.5 mm east of their SRAMs, beside the pre-summer and the ring, so the
read address and the enable cross most of the row. Held against their
SRAMs in strips, the lanes crowded the central units and global route
overflowed three times as much. The trim after the tree sets each lane's
lead from estimated wires, and the routed wires moved the window by up to
0.5 ns. The recovery misses (13 pre-summer pointers, -0.039 ns) and
``fe_acquired`` (-0.008 ns) follow from the late tree below.

Clocks. The routed tree reaches the ``clk_sample`` registers between 5.24
and 6.39 ns at ss (``make skew-routed``: 1.145 ns of skew, over the
project's own 1.0 ns), against 3.3 to 3.7 ns in the five-lane block. The
port registers' spread takes the port skew to 0.560 ns. Four clock pins of
the detector's gated branch see 199 ps of slew at tt.

Electrical. 33 pins exceed the slew limit at ss. The worst are on one
buffered net that the routed repair left after its three rounds
(``load_slew76144``, ``load_slew76147``), and on the ``clk_fabric`` port's
own net (1.25 ns), which reaches its first buffer across the north-west
corner.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make l12-check`` (floorplan, pins, scan)
     - pass, 16 chains of 1,823 or 1,824 flops and 673 on ``clk_fabric``
   * - ``make l12-scan-shift``
     - pass, 1,924 random bits back through every chain
   * - four-state reset (``resets``, ``workload``)
     - pass
   * - ``make l12-gating``
     - pass, 96.1% of 28,031 flops gated, 408 SRAM clock pins and latches
   * - ``make l12-straps``
     - pass
   * - ``make l12-skew`` (tree estimate)
     - pass at ss and ff, skew 0.871 and 0.339 ns, SRAM lead 0.330 to 1.663
       and 0.157 to 0.689 ns
   * - ``make skew-routed`` (sign-off's parasitics)
     - fails at ss (skew 1.145 ns, leads 0.283 to 1.969 ns), passes at ff
       (0.401 ns, leads 0.173 to 0.689 ns)
   * - ``make sram-paths`` (sign-off's parasitics)
     - fails at ss with 7 negative slacks in lanes 0, 1, 4, 5 and 8 as
       above, passes at ff
   * - ``make l12-banned``
     - pass, none of 12 banned cells among 121,706 synthesized and 327,831
       placed instances
   * - layout slack (``check_slack.py --prefix l12_``)
     - -0.729 ns at the end of the flow, listed as ``l12_flow_setup_slack``
   * - ``make l12-bench-long``
     - pass, 1,017 cycles

A clean clone of commit 6eb3d77 rebuilt the layout with ``make l12-route``
in 864 s, synthesis included, to the same netlist (MD5
559ee57750eda5ec968b51abd3c2ba5d) and the same ``6_final.def`` (MD5
105f7843d886af960076fe053c0dde64) as the layout signed off above.

Not run: the release run (``--release``), since the design is not signed
off.
