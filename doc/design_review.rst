Bullace-ACQ design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
came with a concrete failing case. A second reading of the plan added cases
R1 to R5, and the changes that the first runs forced on the plan are listed
as A1 and A2 with the runs that showed them. D1 to D5 are the findings on the
plan of the twelve-lane derivative. The table gives each case, its severity, the fix now in the
design (or the reason for none), and the test or run that covers it. Bench
runs are listed in *Bullace-ACQ verification*, *Runs*, and physical runs in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A short last fold overran the ring. 4,096 symbols is 819 folds and
       one symbol, so the last fold ended 101.6 cycles after the previous
       copy and was copied while the ring was near lag 101, losing 403 lags
       of fold 818. Lengths 16, 64, 1,024 and 4,096 all leave a remainder.
     - serious
     - The short fold waits in the array until the ring's pass ends and is
       copied at the 508-cycle boundary. Worst latency restated for 5n + 1
       symbols.
     - Bench runs at 16, 64 and 4,096 symbols against the model; the
       4,096-symbol run gives ``latency_cycles``.
   * - 2
     - The noise floor was the mean of all 508 magnitudes, peak and
       multipath included. A line-of-sight channel with a first path at 5%
       of the peak eight lags early gave a threshold of 0.127 of the peak
       at a scale of 16, and the first path was reported 8 chips late.
     - serious
     - The floor is the smallest of fifteen block sums of 32 lags, shifted
       right by five.
     - Model case and bench run ``multipath`` (strong line of sight and an
       early first path).
   * - 3
     - FP_WINDOW up to 507 wrapped onto the peak's own tail: with the peak
       at lag 300 and a window of 507, lag 301 was reported as a first path
       507 chips early.
     - minor
     - FP_WINDOW is an 8-bit field, at most 255.
     - Bench run ``clean`` at FP_WINDOW 255 with a strong tail.
   * - 4
     - Results were lags at the end of the preamble but the readout was by
       bank address with no offset reported. A lane with final offset 505
       reported its peak as lag 103 while word 103 of the window held
       lag 106.
     - minor
     - Window indexed by lag; each lane's final offset in LANE_OFFSET.
     - Every bench case reads the reported peak lag through the window and
       finds the peak word.
   * - 5
     - A window read that timed out while an acquisition started left its
       request pending, and the lane's late answer was taken as the reply
       to the next read.
     - minor
     - Four-phase handshake; the sample side answers every request at once,
       with a busy flag when it cannot serve it.
     - Bench run ``bus``: a window read during an acquisition (ERROR), then
       one after it (the right word).
   * - 6
     - The 6,096-bit copy from the array to the ring crossed one vertical
       line of C1 with about 1,760 horizontal tracks, 3.5 times its
       capacity, and the 1,524 tap wires to the tree took 86% of the next
       line.
     - serious
     - Array entry j and ring position j share a placement tile; the tap
       weighting and first adder levels sit beside each group of 16 taps.
     - Trial placement and global route with no overflow in C1, with the
       congestion map in the run record.
   * - 7
     - C1 held 67k of 84k cells in 1.42 mm2 of placeable area, 65% at the
       start and 72 to 75% after taps, repair and the tree, where 68%
       routed and 74% did not.
     - serious
     - Lanes moved to the south channel and C2; utilization defined over
       the area outside SRAMs and halos; channels sized for their contents.
     - The floorplan check (overall and per channel) at placement; global
       route without overflow.
   * - 8
     - The half-cycle read into add, saturation and bypass was about 1 ns
       short at ss: 3.65 ns before derates and skew, about 3.07 ns after,
       against about 4.0 ns of logic.
     - serious
     - Bypassed sums precomputed so the select is last; each SRAM's clocks
       lead its lane's registers by about 1 ns, built by script; read
       latches hold the word through the lane's edge (case R1).
     - Placed, then routed, slow-corner timing of the lane paths in a run
       record, with the clock lead measured at every corner.
   * - 9
     - With 40 um gaps, row N's gaps had about 570 vertical tracks for about
       640 signals (its SRAM ports, the 254-bit code register and other
       configuration).
     - serious
     - 60 um gaps as routing-only halos; AHB slave and registers in C1, so
       only the AHB bus and the lane broadcast cross the rows.
     - Global route with no overflow in the gaps, with the congestion map
       in the run record.
   * - 10
     - An AHB write in the first cycle after ``rst_fabric_n`` released met a
       slave still held by its internal synchronizer: ``hreadyout`` was
       high, the master saw OKAY, and the write was lost.
     - serious
     - ``rst_fabric_n``, released in step with ``clk_fabric`` by the
       system, is used directly and timed for recovery and removal.
     - Bench run ``resets``: a write and read-back in the first cycle after
       the fabric reset, alone and in mid-traffic.
   * - 11
     - A configuration write right after ENABLE was cleared could land while
       the sample side's enable was still high, and one right after ENABLE
       was set could be answered OKAY and land after the engine started.
     - minor
     - Configuration writes refused until the sample side reports stopped;
       every response decided after the write data, in bus order; the
       sample domain copies the configuration at each start.
     - Bench run ``bus``: configuration writes back to back with ENABLE
       writes in both directions.
   * - 12
     - ``rst_sample_n`` was placed on the west edge in one table and the
       south edge in another.
     - minor
     - West edge.
     - Pin placement script and the floorplan check.
   * - R1
     - The SRAM holds read data only until shortly after its next rising
       clock edge. With port 1's clock 1 ns ahead of the lane registers,
       the lane captured the word just as it disappeared, and the Liberty
       model (falling-edge arc only) reported over 4 ns of hold slack.
     - serious
     - Each read word is held in a latch beside the SRAM, transparent while
       the macro's clock is low. The project's SRAM model makes read data
       unknown after each rising edge.
     - Every bench run in the four-state simulator with the project's SRAM
       model; the lead measured at every corner in the clock-tree run
       record.
   * - R2
     - A clean, strong signal quantizes its noise to zero and rounds small
       residues away, so a 32-lag block sums below 32 and the floor is 0.
       The threshold is then 0, and lag PEAK_LAG - 255, at magnitude 0, was
       "at or above" it and reported as the first path.
     - serious
     - The floor is clamped to max(NOISE_MIN, 1), and the first path must
       be strictly above the threshold.
     - Model case and bench run ``clean`` (no noise, FP_WINDOW 255).
   * - R3
     - Codes were added as integers, but a 3-bit converter without a zero
       level means n + 1/2 by code n, so zero-mean input averaged -0.5 and
       added 0.5 x 8 x 4,096 = 16,384 to every lag of a code with sum 8,
       twenty times the noise, hiding weak paths.
     - serious
     - Code n stands for n + 1/2 (interface, *Sample coding*); the tree
       adds s_f x C half steps to each correlation.
     - Model case and bench run ``dc_offset`` (weak path, 1.5 steps of
       noise, a code with a nonzero sum).
   * - R4
     - After a timeout the fabric side withdrew its request while the
       acknowledge was still low and started a new read at once. The sample
       side then finished the old read and raised the acknowledge, which
       was taken as the answer to the new read, returning the old word with
       OKAY.
     - serious
     - The request, lane and lag are held until the acknowledge arrives,
       even after the ERROR, and every window read gets ERROR until that
       acknowledge has risen and fallen.
     - Bench run ``bus``: ``clk_sample`` stopped after the request is seen,
       a timeout, a second read, the clock restarted.
   * - R5
     - A fabric reset alone, read as "every handshake returns to idle",
       could withdraw a result already offered while the timestamp unit
       held ``res_ready`` low, breaking the valid/ready rules.
     - minor
     - A fabric reset or clearing ENABLE leaves an offered word valid and
       unchanged until it is transferred; only a sample-domain reset drops
       it.
     - Bench run ``resets``: both with ``res_ready`` low.
   * - A1
     - The plan sized the block for twelve lanes at about 84,000 cells, but
       the first full synthesis gave 116,161: the pre-summer takes about 65
       cells an entry, not 47.
     - minor
     - ``LANES`` set to 5 (89,858 cells), the count nearest the planned
       90,000; coverage +/-1.0 ppm at the default spacing.
     - ``runs/synthesis_lanes.rst``.
   * - A2
     - With the SRAMs' read edges facing the outer channels, the placer
       still pulled every lane into C1 (its broadcast, configuration,
       commands, results and write port outweigh 43 read-edge nets), so the
       half-cycle read path went round the macro: placed WNS -1.73 ns.
       Fencing the lanes outside left the placer's new buffers in C1 and
       gave -11.75 ns.
     - serious
     - Both SRAM rows face their read edges to C1, where the lanes sit
       against them; the write edges are reached with full-cycle paths
       through the gaps.
     - Placement runs in *Bullace-ACQ floorplan* and ``runs/``.
   * - D1
     - The twelve-lane derivative cannot carry its lanes' results across
       row M. Three rows of four are forced by the 7 mm2 outline, and in the
       twelve-lane placement trial about 1,836 nets crossed row M, mostly
       about 127 result bits a lane, against 1,334 tracks.
     - serious
     - Every row of four lanes reports through a compare stage beside it,
       so three words reach the detector, and the stages also register the
       first-path and window-read commands for their lanes. Row N's lanes,
       stage and broadcast copy are held in C2 through placement, and
       50 um halos widen the gaps through row M.
     - ``runs/floorplan_twelve_lanes.rst`` (nine arrangements at global
       route with their overflow and congestion pictures); the derivative's
       routed layout, with global route overflow on its own pending key.
   * - D2
     - The updated kit reached neither synthesis nor the flow: synthesis
       read only the stock platform's first dont-use assignment, the
       routed repair extracted with stock rules, and the five-lane flow
       left 7,321 banned instances.
     - serious
     - Synthesis reads every dont-use assignment of the updated kit's
       platform and its wire RC; every stage and repair of the derivative
       runs on that platform, and the routed repair and sign-off's corners
       extract with the scaled rules.
     - ``make l12-banned`` on the synthesized netlist (in CI) and on the
       final DEF (in ``make signoff``), with its spoiled cases
       (``make l12-banned-cases``).
   * - D3
     - No single SRAM clock lead serves twelve lanes: the read through the
       latches needs about 0.76 ns of lead and the read address and
       ``csb1`` allow at most about 1.26 ns at ss, while the trial's leads
       spread from 0.53 to 1.14 ns.
     - serious
     - After the tree and its repair, each lane's window is measured at the
       slow corner, the SRAM gate moves up the trunk to the window's middle
       and a delay cell in front of it takes off the excess
       (``flow/cts/sram_trim.tcl``). With the lanes up to 2 mm from their
       SRAMs the window itself closed, so each lane's read address and
       enable now come from registers beside its SRAM, formed a cycle
       early (``REGISTERED_READ``, *Bullace-ACQ units*, ``acq_lane``), and
       the trim aims the lead at 0.6 ns of read slack.
     - ``make sram-paths`` and ``make skew-routed`` on the routed
       derivative with sign-off's parasitics, in ``make l12-own-checks``.
   * - D4
     - The bench outgrows sign-off's time at twelve lanes, and no run
       reached the worst latency at FP_WINDOW 255.
     - serious
     - A short run at 16 symbols and FP_WINDOW 255 (``latency``) measures
       the worst case; the 4,096-symbol run left the derivative's bench
       and runs as ``make l12-bench-long`` in ``make signoff``.
     - The derivative's bench check (*Bullace-ACQ verification*,
       *Twelve-lane derivative*).
   * - D5
     - The derivative would edit files that release 1.0 rebuilds, and
       equal logic with renumbered cells fails the ECO's frozen check.
     - serious
     - The derivative has its own top, design description, sign-off
       configuration, flow settings, build and case folders; the broadcast
       grouping, the compare stages and the registered read command are
       parameters whose defaults keep the five-lane elaboration.
     - The five-lane netlist's MD5, and both released layouts rebuilt from a
       clean checkout with their DEF MD5 sums, with the release runs
       repeated (``runs/release_check.rst``).
