Bullace-ACQ specification
=========================

Bullace-ACQ acquires the long preamble of an 802.15.4ab narrowband-assisted
UWB packet. It sits between the analog front end and the ranging timestamp
unit. It folds the 499.2 MS/s sample stream five symbols at a time,
correlates each folded symbol with the length-127 ternary preamble code in a
ring correlator, and combines the correlations coherently in drift lanes.
Each lane owns one 512x32 SRAM and slips its accumulation address at its own
hypothesized sampling-clock drift. After the last preamble sample every lane
knows its peak and its noise floor, a detector picks the best lane and the
first path, and the result goes to the timestamp unit on a 64-bit valid/ready
link.

The front end's carrier loop removes the carrier offset but not the drift
of the sampling clock. Over a preamble of up to 4,096 symbols that drift
moves the code timing by several chips, which a single coherent sum would
smear. The lanes cover the drift with hypotheses a programmable spacing
apart (0.4 ppm by default) around the narrowband modem's coarse estimate.
Within their coverage the best lane's rate is at most 0.2 ppm off, which
moves the timing by less than half a chip over 4,096 symbols.

The searcher is the coherent-combining discriminator of Kang and Choi,
"Initial Timing Acquisition for Binary Phase-Shift Keying Direct Sequence
Ultra-wideband Transmission", Section IV.2. We combine the whole preamble
coherently (their N1 is the preamble and N2 is 1, the setting that did best
in their Section V), and we keep both conditions of their equation (13): the
peak must exceed an absolute floor and a multiple of the noise power.

The ports, registers and visible behaviour are in *Bullace-ACQ interface*,
the exact arithmetic in *Bullace-ACQ arithmetic*, the signals between units
in *Bullace-ACQ units*, and the testbench's stimulus, cases and runs in
*Bullace-ACQ verification*.

Operation
---------

Software writes the code, the preamble length and the detection settings
over AHB-Lite while the engine is disabled, then sets CTRL.ENABLE. When the
narrowband modem has found the packet it pulses ``nb_start`` with its clock
offset estimate on ``nb_offset``, and the engine copies the configuration,
raises ``fe_agc_hold`` and takes the preamble. At most 1,204 cycles with five
lanes after the last preamble sample the result appears on the result link, and
``fe_acquired`` rises if a preamble was detected. Software can then read
each lane's partial sums through the accumulator window, indexed by lag.

Data path
---------

Samples and folding
~~~~~~~~~~~~~~~~~~~

The front end delivers five complex 3-bit samples every cycle of the
99.84 MHz sample clock, so one 508-chip symbol takes 101.6 cycles and a
fold of five symbols takes exactly 508 cycles. Every fold but a short last
one therefore starts on a word boundary.

The pre-summer is an array of 508 entries of 2 x 6 bits, one per chip
phase. A one-hot chip-phase pointer advances by five each cycle, and entry j
takes the sample of the port whose phase matches it. The first write of an
entry in a fold loads, later writes add, so each entry is written in 5 of
508 cycles and is clock-gated in groups of four. At a fold end the array is
copied into the ring in one cycle while the next fold starts loading.

When the preamble length is not a multiple of five (16, 64, 1,024 and 4,096
all leave a remainder), the last fold holds the remaining symbols, ends
inside a word and ignores the samples after the last preamble chip. It
waits in the array until the ring has finished the previous fold and is
copied at that 508-cycle boundary.

Ring and code tree
~~~~~~~~~~~~~~~~~~

The ring is a 508 x 12-bit circular register that rotates by one place a
cycle, so it presents one lag a cycle and finishes a fold as the next one is
copied in. Taps at positions 4i (i = 0 to 126) are weighted by the code
element c_i (-1, 0 or +1), and the code tree sums the 127 weighted taps for
I and Q. The weighting and the first adder levels sit beside each group of
16 taps, so that only eight partial sums travel to the root. The root also
adds back the half step that the converter's codes lack (code n stands for
n + 1/2 steps), as s_f x C for a fold of s_f symbols and a code sum C.
Without it, a 3-bit converter without a zero level would add 0.5 x C x P to
every lag over P symbols, which for C = 8 and P = 4,096 is 16,384 against a
noise of about 768 at 1.5 steps rms, and would set the noise floor.

Drift lanes
~~~~~~~~~~~

Lane k hypothesizes the offset r_k = nb_offset + (k - (LANES-1)/2) x
SPACING. It scales each correlation by 2^-(CORR_SHIFT+1) with rounding and
adds it at bank address (lag + o_k) mod 508. An accumulator adds the drift
of one fold (2,540 r_k x 10^-8 chips) at each fold boundary, and o_k moves
by one when the predicted drift passes half a chip. Slips happen only at
fold boundaries, so every fold visits each address once. The rate format
(16-bit nb_offset in 0.01 ppm, 8-bit SPACING) keeps |r_k| below 345 ppm, under
the 393 ppm at which two slips could fall in one fold.

Port 1 reads the partial sum in cycle L0, the data arrive after the falling
edge and are held by latches while the read clock is high, the add, 16-bit
saturation and bypass are registered at L1, and port 0 writes the sum, which
the macro captures at L2. When o_k falls by one, the first read of the new
fold hits the address that the previous fold's last lag is still writing,
so the lane compares each read address with its two pending writes and takes
the newer sum. The bypassed sums are computed from the pending write
registers in parallel with the sum from the SRAM, so the select is the last
gate before the register and never sits between the SRAM and the adder. The
first fold writes without reading.

Scan of the bank, noise floor and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the last fold each lane also squares the values that it writes
(I^2 + Q^2, 32 bits), keeps the largest magnitude and its lag, and sums the
magnitudes over each block of 32 lags. The scan of the bank thus rides on
the final writes and costs no extra pass. The noise floor is the smallest of
the fifteen full block sums, shifted right by five, and never less than
NOISE_MIN (or 1). A mean over all 508 lags would include the peak and the
multipath, so a strong line-of-sight channel would raise its own threshold
above an early first path. The clamp keeps a clean, strong signal, whose
blocks can sum to zero after rounding, from giving a zero threshold that
every lag passes.

The detector takes the lane with the largest peak (lowest index on a tie)
and flags a detection when the peak exceeds both DETECT_MIN and the noise
floor times THRESHOLD_SCALE / 16. It then has that lane reread the FP_WINDOW
lags before the peak through port 1, earliest first, and the first lag
strictly above the scaled threshold is the first path. FP_WINDOW is at most
255, so the window never wraps round onto the tail that follows the peak.

Positions are reported as lags at the end of the preamble, so the timestamp
unit needs no knowledge of the slips, and the accumulator window is indexed
by the same lags. Each lane's final offset is in the status registers.

Latency
-------

The worst case is a preamble of 5n + 1 symbols (4,096 is one), whose
one-symbol last fold ends 101.6 cycles into the ring's pass of the previous
fold and waits for it.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last preamble word at the pins to the pre-summer
     - 3
   * - Wait for the ring's pass of the previous fold (5n + 1 symbols)
     - 406
   * - Copy and the final pass, to the last lag at the taps
     - 508
   * - Code tree, broadcast register, lane input and magnitude pipeline,
       and the registered AND of the lanes' done flags
     - 14
   * - Detector: best lane, threshold product, first-path command
     - 6 + ceil(log2 LANES), 9 for five lanes
   * - First-path pass (FP_WINDOW + 1 lags plus 6 cycles of pipeline)
     - 262 at FP_WINDOW 255
   * - Result to the slot and ``res_valid``
     - 2
   * - Total
     - 1,204, against 1,600

A separate scan pass after the last write would add another 510 cycles and
break the target, which is why the scan rides on the final fold. The
testbench measures 1,013 cycles on its 4,096-symbol run, which keeps
FP_WINDOW at its reset value of 64, and 1,204 - 191 = 1,013 agrees with the
table (*Bullace-ACQ verification*, *Runs*). When SYMBOLS is a multiple of
five the wait disappears and the worst case is 798 cycles.

Twelve-lane derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative ``bullace_acq_l12`` has the same body with twelve lanes in
three SRAM rows of four. Each row's lanes report through a compare stage of
their own (*Bullace-ACQ units*, *acq_channel*), so the detector compares
three words instead of twelve lanes. The stage delays the detector's start
by its depth, and the detector's tree is one level shorter than in the
five-lane block. The first-path command passes a register in the stage on
its way to the lanes, because the detector sits about 2.5 mm from the far
row, and the answer passes one on its way back. The rows below replace the
detector row of the table above, and every other step is unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Compare stage: capture and two compare levels, by which the rows'
       done flags are delayed
     - 3
   * - Detector over three words: best lane, threshold product, first-path
       command
     - 8
   * - First-path command, registered in the stage
     - 1
   * - First-path answer, registered in the stage
     - 1
   * - Total
     - 1,208, against 1,600

The result thus comes four cycles later than in the five-lane block, for
whichever lane wins. In RTL simulation the twelve-lane testbench's latency
run (16 symbols, FP_WINDOW 255) measures 1,208 cycles, the worst case
itself, and its 4,096-symbol run at FP_WINDOW 64 measures 1,017 cycles,
which agrees with 1,208 - 191. Other groupings change only the first two
rows. The stage is 1 + ceil(log2 g) cycles deep for groups of g lanes, and
the detector takes 6 + ceil(log2 n) cycles for n words.

Memories
--------

Each lane owns one ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
behind ``acq_sram``. A word holds I in the upper and Q in the lower 16 bits.
Port 1 (read only) serves the accumulate reads, the first-path pass and the
window. Port 0 only writes. Addresses 508 to 511 are never used.

The macro has only a typical Liberty, so its timing is derated by 10% and
every SRAM timing or power figure in this document is an estimate. Read
data follow the falling edge and are lost shortly after the next rising
edge, which the Liberty model does not show. ``acq_sram`` therefore holds
the read word in 32 latches (``sky130_fd_sc_hd__dlxtn_1``) that are
transparent while the macro's clock is low and closed while it is high, and
the project's simulation model of the macro makes its read data unknown
after each rising edge, so that a design that relied on the macro holding
its output would fail in simulation. The address and mask pins carry a
0.04 ns slew limit that no cell meets, so they get the SDC's own limit and
are listed as macro pin limits in the sign-off configuration. The kit's
simulation model prints every access, so the project has its own model with
the same ports and edges.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_sample``
     - 10.016 ns (99.84 MHz, chip rate over five)
     - input stage, pre-summer, ring, tree, lanes, detector, control,
       configuration copy, result link
   * - ``clk_fabric``
     - 20 ns (50 MHz), asynchronous to ``clk_sample``
     - AHB slave and registers

In scan shift mode both clocks run at 40 ns.

``rst_sample_n`` is asserted asynchronously and released through
``acq_reset_sync``. ``rst_fabric_n``, the AHB reset, is released by the
system in step with ``clk_fabric``, so it is used directly and timed for
recovery and removal. The AHB slave then leaves reset at the same edge as
the bus and takes a transfer in the first cycle after it. Each domain sees
the other's reset only as data that has passed a synchronizer on its own
clock. The fabric catches ``rst_sample_n`` in a reset synchronizer and
passes it through two more flops, and the sample domain sees a fabric reset
as the enable and the window request falling through theirs. The words that
one domain takes as data from the other (the held configuration, the window
lane and lag, the held result and the window answer) have no reset. Every
handshake thus returns to idle on either reset, and no register takes the
other domain's reset in the middle of its cycle.

Configuration registers live in the fabric domain. Writes to them are
refused while the engine is enabled on either side. The fabric keeps a held
copy of them for the sample domain, which follows the registers only once
the enable sent to the sample domain has been low for four ``clk_fabric``
cycles clear of the fabric reset, and the enable goes out again only then,
in the cycle of the held copy's last change. The sample domain copies the
held configuration in the cycle that starts an acquisition, qualified by its
synchronized enable, so neither a register write nor a fabric reset can
meet an acquisition in progress. Status and results cross by a toggle handshake
with held data. A window read uses a four-phase request and acknowledge
handshake with a held lane and lag, and after a timeout the fabric side keeps
its request until the late acknowledge has come and gone, so a late answer is
never taken for a later read.

Clock gating and scan
---------------------

Clock gates are ``acq_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``,
with the test enable driven by ``scan_en`` or ``scan_mode``. Gated groups are
the pre-summer entries in fours, the ring, the tree, each lane's registers,
each lane's SRAM clocks and read latches, the control counters and the
register groups. The tree groups' copies of their code elements, each lane's
copy of CORR_SHIFT, the input stage and the synchronizers run on the free
clock.

Scan uses mux-D flops swapped in after the floorplan and 16 chains stitched
by placement: chains 0 to 14 on ``clk_sample`` (1,330 or 1,331 flops each) and
chain 15 on ``clk_fabric``. ``scan_mode`` bypasses the sample-domain reset
synchronizer and holds the SRAMs deselected. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The five SRAMs stand in two rows: three in row S near the south edge, and
two in row N at the east end of the north edge. Both rows turn their read
edges to channel C1 between them, where the lanes sit against them. The
plan had turned the read edges outward, with the lanes in the outer
channels, but a lane talks to C1 far more than to its SRAM (the broadcast
stream, the configuration, the first-path commands, its results and its
write port against 43 nets on the read edge), so the placer pulled every
lane into C1 and the half-cycle read path went round the macro (*Bullace-ACQ
floorplan* gives the runs). Each SRAM has a halo of 30 um on its short sides
and 10 um on its long sides, so the 60 um gaps between neighbours hold no
cells and serve as routing channels. No signal can cross an SRAM, which
blocks met1 to met4.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
   * - C1, between the rows
     - the lanes at their read edges, input stage and pre-summer at the west
       end beside the front-end pins, ring interleaved with the array, code
       tree, crossings, AHB slave and registers, detector, control and
       result link toward the east end beside the modem and result pins
   * - West part of row N's band
     - free logic area under the AHB pins and above the front end
   * - South and north edge channels
     - wires to the SRAMs' write edges only

Array entry j and ring position j are kept together by the placer, and the
tap weighting sits beside each group of 16 taps, so only eight partial sums
travel to the root. The write edges are reached with full-cycle paths
through the gaps and the rows beside the macros.

``fe_*``, ``clk_sample`` and ``rst_sample_n`` sit on the west edge at the
height of C1, ``nb_*`` and ``res_*`` on the east edge at the height of C1,
the AHB ports, ``clk_fabric`` and ``rst_fabric_n`` on the north edge at its
west end, and ``scan_*`` on the south edge.

Outline
~~~~~~~

The starting utilization is the standard-cell area of the netlist entering
placement (scan flops and clock gates included, before repair) over the core
area outside the SRAMs and their halos, and the outline is sized so that it
is 55%. With the halos each SRAM takes 743.1 x 436.5 um. For the five-lane
netlist the cells take 1.074 mm2, so 1.953 mm2 must stay free, and the two
SRAM bands block 1.609 mm2. At 1.5:1 that gives a die of 2,337.72 x
1,558.56 um (3.64 mm2), under the 7 mm2 limit (*Bullace-ACQ floorplan*
derives each number).

Power grid and static drop
--------------------------

Signals route on met1 to met4. The grid has met1 rails, met4 straps of the
block's own pitch, and met5 straps of 3.2 um for VDD and VSS alternately,
each net every 180 um, which is the chip's met5 pitch assumed here and
stated in the integration notes. Each SRAM's met4 supply pins are joined by
the met5 straps that cross it.

The static drop limit is 3% per rail (54 mV at 1.8 V), with 8 mW counted for
each SRAM (40 mW for five, an estimate resting on the typical-only model) on
top of the logic, which the plan put at about 120 mW for twelve lanes. The chip's met5
straps feed the block from above, so the block's own share of the drop is
the path from met5 down to the cells.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss, 1.60 V, 100 C
   * - ``fe_sample`` to the first register
     - 10.016 - 6.5 - 0.3 = 3.2 ns, so that register sits at the pins
   * - Register to ``fe_agc_hold``, ``fe_acquired``
     - 3.2 ns, flops at the pins
   * - ``nb_*``, ``res_*``
     - 10.016 - 4.0 - 0.3 = 5.7 ns, registers at the east pins
   * - AHB
     - 20 - 9.0 - 0.6 = 10.4 ns in and out, every output from a register
   * - SRAM read to the lane register
     - The requirements fix the add at one cycle behind the read, so it
       keeps its half cycle: 10.016 - 5.008 - 0.58 (read data with the 10%
       derate) - 0.3 - 0.48 (scan flop setup) leaves 3.65 ns before derates
       and skew, against about 4.0 ns for a prefix adder, saturation and
       select. Each SRAM's clocks are built to lead its lane's registers by
       1.0 to 1.5 ns (target 1.2 ns), which the latches make safe and the
       full-cycle address path pays for.
   * - Pre-summer entry
     - one-hot select of five samples and a 6-bit add in one cycle from a
       replicated register
   * - Code tree
     - about twelve full-adder levels at 1.2 ns, so at least three stages

A scan flop costs about 0.18 ns on each path. With 5% OCV on both sides we
keep 5% of the period in reserve at placement, which is also the room that
the late kit update's 15% higher met1 to met3 capacitance will take. On the
signed-off layout that room fell short on the code tree: 8 of its paths miss
by up to 0.052 ns under the raised capacitance, because the tree's gated
clock reaches the quads about 1 ns before the free clock reaches the code
copies. The ECO delays the tree's gated branch by one clock buffer and sizes
up cells in place (*Closing the ECO's setup miss*).

Sizing
------

``LANES`` sets the size, and anything from four to fourteen is acceptable.
The plan estimated about 84,000 cells for twelve lanes, but the first full
synthesis gave 116,161, because the pre-summer takes about 65 cells an entry
rather than 47. Five lanes give 89,858 cells, the count nearest the planned
90,000, so ``LANES`` is 5 (``runs/synthesis_lanes.rst``). At the default
spacing of 0.4 ppm five lanes cover +/-1.0 ppm around the modem's estimate,
with the middle lane on the estimate itself.
