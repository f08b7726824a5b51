SRAM read and write margins
===========================

Each lane reads its SRAM in half a cycle. The macro launches ``dout1`` from
the falling edge of ``clk1``, the 32 read latches (``dlxtn``, transparent
while the SRAM clock is low) pass the word on and hold it, and the lane's
registers take it at the next rising edge. The clock step builds the SRAM's
clocks to lead the lane's registers by about 1 ns, which the read gains and
the full-cycle ports pay for (*Bullace-ACQ floorplan*, Clock tree). Those
are the write port (``addr0``, ``din0`` and ``csb0`` against ``clk0``) and
the read address (``addr1`` and ``csb1`` against ``clk1``). ``wmask0`` and
``web0`` are tied, so they carry no path.

Sign-off's worst setup slack of exactly 0.000 ns is the read into the
latches. While a latch borrows, the timer reports its own check at zero and
hands the borrowed time on to the path behind the latch, so the read's real
margin is the slack of that path.

How the figures were made
-------------------------

``make sram-paths`` runs ``scripts/report_sram_paths.tcl`` in openroad on
the routed DEF, once for each corner, because with both corners loaded the
fast arrivals take slow latencies. It reads ``constraints/func.sdc`` with
propagated clocks, the ss_100C_1v60 or ff_n40C_1v95 cells and the macro's
only Liberty, which is typical. Every figure that passes through the macro
is therefore an estimate, although the derates give the macro 10 % where
the cells get 5 %. The lead is the mean clock arrival at the lane's
registers less the later of ``clk0`` and ``clk1``, as the skew check
measures it.

No sign-off SPEF of this DEF existed, so the wires were extracted from the
routed DEF with the PDK's OpenRCX rules, the max set at the slow corner and
the min set at the fast one, which are the sets that sign-off takes. The
script reads a SPEF from ``SRAM_PATHS_SPEF`` instead, and the make target
passes sign-off's own one from ``build/signoff/bullace_acq/parasitics``
when it is newer than the DEF. On the earlier layout below, the flow's own
SPEF (the platform's ``rcx_patterns.rules``) moved the slow figures by
0.17 ns at most and put the worst read slack 0.03 ns lower.

The DEF is the one that ``make route`` wrote at commit aca1579 (the layout
SDC's false path on ``scan_mode`` and placement density 0.67), MD5
8ee15ea3e12bf2d023ad90d37b5d06cb, copied to ``build/sram_margin/layout``
for the runs. A second start of the same flow wrote into that build's
folder during its synthesis, floorplan and placement stages and stopped at
global placement. Both ran from the same inputs, but a clean rebuild would
remove any doubt.

Results
-------

Slacks are in ns. Borrow is the largest of the lane's 32 latches, against a
limit of 4.69 to 4.91 ns. The setups are taken at ss and the hold at ff,
where each is tightest.

.. list-table::
   :header-rows: 1

   * - Lane
     - Lead ss
     - Lead ff
     - Read borrow ss
     - Slack behind the latch ss
     - Read address setup ss
     - Write setup ss
     - Write hold ff
   * - 0
     - 0.948
     - 0.355
     - 1.331
     - 0.250
     - 0.666
     - 4.304
     - 0.673
   * - 1
     - 0.766
     - 0.279
     - 1.172
     - 0.371
     - 0.835
     - 6.174
     - 0.606
   * - 2
     - 1.226
     - 0.461
     - 1.029
     - 0.436
     - 0.842
     - 5.800
     - 0.691
   * - 3
     - 0.931
     - 0.352
     - 1.143
     - 0.425
     - 0.977
     - 5.241
     - 0.640
   * - 4
     - 0.879
     - 0.323
     - 1.019
     - 0.399
     - 0.819
     - 6.349
     - 0.611

The read's real margin is 0.250 ns, in lane 0. At ff the read has 2.88 ns
or more behind every latch, the read address 6.60 ns and the write setup
7.80 ns, and at ss the write hold has 1.69 ns or more.

Lane 0's largest borrow (bit 1, ss) and its tightest path behind the
latches:

::

    0.010    7.490 v g_lane[0].u_lane.u_bank.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.488    7.978 ^ g_lane[0].u_lane.u_bank.u_macro/dout1[1] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.057    8.546 ^ g_lane[0].u_lane.u_bank.g_hold[1].u_latch/D (sky130_fd_sc_hd__dlxtn_1)
    1.331    8.546   time borrowed from endpoint
             0.000   slack (MET)
    max time borrow                         4.686

    Startpoint: g_lane[0].u_lane.u_bank.g_hold[3].u_latch
    Endpoint: g_lane[0].u_lane.sum_word[9]$_DFF_P_
       1.198    8.518   time given to startpoint
       0.825    9.343 ^ g_lane[0].u_lane.u_bank.g_hold[3].u_latch/Q (sky130_fd_sc_hd__dlxtn_1)
       0.000   12.111 v g_lane[0].u_lane.sum_word[9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
       0.002   13.096 ^ g_lane[0].u_lane.sum_word[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                0.250   slack (MET)

The read address of the same lane ends on ``csb1``, the read enable, which
comes from the lag registers through 29 cells:

::

    Startpoint: g_lane[0].u_lane.in_lag[2]$_DFF_P_
       0.048   11.213 ^ g_lane[0].u_lane.u_bank.u_macro/csb1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.009   12.221 ^ g_lane[0].u_lane.u_bank.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
                0.666   slack (MET)

The tightest write hold (lane 1, ff) uses the macro's typical hold time:

::

    Startpoint: g_lane[1].u_lane.sum_word[25]$_DFF_P_
       0.001    1.148 ^ g_lane[1].u_lane.sum_word[25]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
       0.028    1.542 ^ g_lane[1].u_lane.u_bank.u_macro/din0[25] (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.014    0.993 ^ g_lane[1].u_lane.u_bank.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
      -0.056    0.936   library hold time
                0.606   slack (MET)

The layout before commit aca1579 (the frozen RTL's, MD5
0e66acbf5858eacb60cffbd857a8d1f0) gave these figures with the same script
and rules. Its leads are close to the skew check's 0.65 to 1.55 ns at ss and 0.21
to 0.63 ns at ff on the frozen RTL's layout (*First whole sign-off runs and
RTL freeze*, Run 2). Its read address was not reported.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before aca1579
     - At aca1579
   * - Lead ss
     - 0.655 to 1.520
     - 0.766 to 1.226
   * - Lead ff
     - 0.214 to 0.567
     - 0.279 to 0.461
   * - Largest borrow ss
     - 1.559 (lane 0)
     - 1.331 (lane 0)
   * - Slack behind the latch ss
     - 0.442 (lane 1)
     - 0.250 (lane 0)
   * - Write setup ss
     - 4.094 (lane 0)
     - 4.304 (lane 0)
   * - Write hold ff
     - 0.480 (lane 2)
     - 0.606 (lane 1)

What the spread of the lead costs
---------------------------------

One clock gate per lane drives ``clk0``, ``clk1`` and the latches, so moving
it shifts the read launch, the latches and both full-cycle captures
together. Each 0.1 ns of lead then adds 0.1 ns to the slack behind the
latch and to the write hold at ff, and takes 0.1 ns from the read address
and write setups. The borrow does not change, because the macro and its
latches move as one. The ff lead moves by about 0.37 times the ss lead.

The write port loses nothing that matters. Its setup keeps 4.30 ns at ss,
and its hold at ff would stay at 0.23 ns or more even with no lead at all.
The read does lose slack. In every lane the slack behind the latch is the
shorter of the two read figures, and the lead sits 0.20 to 0.28 ns below
the point where it equals the read address setup:

.. list-table::
   :header-rows: 1

   * - Lane
     - Lead ss
     - Lead that balances the read
     - Both read slacks there
     - Read slack lost
     - Slack behind the latch at 1.0 ns
   * - 0
     - 0.948
     - 1.156
     - 0.458
     - 0.208
     - 0.302
   * - 1
     - 0.766
     - 0.998
     - 0.603
     - 0.232
     - 0.605
   * - 2
     - 1.226
     - 1.429
     - 0.639
     - 0.203
     - 0.210
   * - 3
     - 0.931
     - 1.207
     - 0.701
     - 0.276
     - 0.494
   * - 4
     - 0.879
     - 1.089
     - 0.609
     - 0.210
     - 0.520

So the spread itself is not the fault. Lane 2's lead of 1.23 ns is needed,
since at the planned 1.0 ns it would keep only 0.21 ns behind its latches.
What costs slack is that each lane lands about 0.2 ns short of its own
balance, and the balance points spread from 1.00 to 1.43 ns. At balance the
worst lane would be lane 0 at 0.458 ns instead of 0.250 ns, with the write
setup still above 4.09 ns.

A balance in the clock step would help. The step moves each SRAM gate to
the trunk level whose arrival lies nearest to ``SRAM_CLOCK_LEAD``, measured
on placement estimates before repair and routing. Its own print for this
run (0.662 to 0.973 ns at ss) moved by -0.06 to +0.29 ns in the routed
layout. The step could instead pick, per lane, the level that brings the
slack behind the latches and the read address setup closest together, and
check the lead again after global route. A trunk level is 0.2 to 0.5 ns at
ss in these trees, which is coarse against a 0.2 ns correction, so a finer
setting (such as a delay cell ahead of the gate) may be needed for the last
0.1 ns. Raising the target alone helps less. With every lane at exactly
1.2 ns the worst read slack would be 0.401 ns (lane 1's read address),
against 0.250 ns now.

Checks and what is not checked
------------------------------

The script exits 2 when the DEF, the SDC, the Liberty, the SPEF or the
extraction rules cannot be read, when a lane lacks its SRAM, latches or
registers, and when a lane has no read path, no path behind its latches or
no path into either port. It exits 1 on a negative slack behind the latch
or at either full-cycle port. ``make sram-paths-cases`` shows three of
these:

::

    case missing_def: exit 2 as expected
    report_sram_paths: cannot report: cannot read 'build/sram_margin/missing.def'
    case missing_spef: exit 2 as expected
    report_sram_paths: cannot report: cannot read 'build/sram_margin/missing.spef'
    case no_clocks: exit 2 as expected
    report_sram_paths: cannot report: lane 0: no read path into g_lane[0].u_lane.u_bank.g_hold[0].u_latch

The macro lets its read word go soon after ``clk1`` rises, which its
Liberty does not describe, and the latches close on that same edge. The
last latch of a lane closes between 0.02 and 0.22 ns after ``clk1`` at ss,
and between 0.01 and 0.10 ns after at ff. The script prints this figure,
but the macro's views give nothing to hold it against, so it is unchecked.
The macro's figures at ss and ff are its typical ones, and sign-off's own
SPEF has not been read yet.

On the signed-off layout
------------------------

The clock step's target went from 1.0 to 1.2 ns after these figures, and
the row-end taps and the repair on the routed block followed. ``make
sram-paths`` on the layout of the whole sign-off of commit e1c04c5, with
sign-off's own SPEF of that run, gave (ns, SRAM figures estimates):

.. list-table::
   :header-rows: 1

   * - Lane
     - Lead ss
     - Lead ff
     - Read borrow ss
     - Slack behind the latch ss
     - Read address setup ss
     - Write setup ss
     - Write hold ff
   * - 0
     - 1.539
     - 0.567
     - 1.555
     - 0.647
     - 0.275
     - 4.269
     - 1.033
   * - 1
     - 0.963
     - 0.348
     - 1.162
     - 0.505
     - 0.385
     - 5.896
     - 0.660
   * - 2
     - 1.069
     - 0.387
     - 1.083
     - 0.397
     - 0.286
     - 5.352
     - 0.630
   * - 3
     - 1.071
     - 0.393
     - 1.154
     - 0.607
     - 0.406
     - 5.725
     - 0.697
   * - 4
     - 1.143
     - 0.410
     - 1.053
     - 0.728
     - 0.372
     - 5.664
     - 0.651

The read's worst side is now the read address of lane 0 (0.275 ns), where
it was the path behind lane 0's latches (0.250 ns) before. Lane 0's lead
came out at 1.54 ns, past its balance point, and lanes 1 to 4 at 0.96 to
1.14 ns. With whole trunk levels and a lead that moves by up to 0.5 ns
between the clock step and the routed layout, the lanes were not balanced
one by one (*Bullace-ACQ floorplan*, Clock tree).
