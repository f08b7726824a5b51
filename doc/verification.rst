Bullace-ACQ verification
========================

The engine is checked against a reference model in Python (``model/``) that
computes the arithmetic of *Bullace-ACQ arithmetic* from the chip stream and
the registers. The model and the testbench draw the same preamble from a
small stimulus definition, so a case needs only a seed and a handful of
channel settings. The model writes the settings and its expected results into
one case file per case, and the testbench reads the file, drives the preamble
and compares what the engine reports.

Stimulus
--------

Chip n = 0, 1, 2, ... is counted from sample 0 of the strobe word (the
``fe_sample`` word in the cycle with ``nb_start`` = 1), and word w carries
chips 5w to 5w + 4 as samples 0 to 4. The stimulus goes on past the end of
the preamble, where the engine must ignore it. Every sample of every word
before the strobe word is the code pair I = 3, Q = -4, so that a design which
took one of them would show it.

Noise comes from a 32-bit xorshift generator. Its state x is loaded with the
case seed (never 0) at chip 0, and a draw is the new state after

    x = x ^ ((x << 13) mod 2^32)
    x = x ^ (x >> 17)
    x = x ^ ((x << 5) mod 2^32)

Each chip takes two draws in chip order, the first for I and the second for
Q. With seed 1 the first two draws are 270,369 and 67,634,689.

The channel drifts by D, a signed integer in 0.01 ppm. Receive chip n carries
transmitted chip

    m(n) = n - floor(n x D / 100,000,000)

The transmitted code t_i (i = 0 to 126) is given as eight words in the CODE
register format. A pulse is sent on every fourth transmitted chip, so the
pulse at transmitted chip u is t_((u mod 508) / 4) when u mod 4 = 0, and 0
otherwise (mod is the non-negative remainder, so a negative u wraps into the
previous code period).

The channel has one to four paths, path p with a delay d_p (0 to 507 chips)
and amplitudes aI_p and aQ_p in sixteenths of a converter step. For I, with
r the chip's I draw,

    s(n)     = sum over p of aI_p x pulse(m(n) - d_p)
    noise(n) = ((((r >> 8) & 255) - 128) x NA) >> 7
    v(n)     = s(n) + noise(n) + dcI
    code(n)  = clamp(v(n) >> 4, -4, 3)

and Q is the same with aQ_p, its own draw and dcQ. NA is the noise amplitude
and dcI, dcQ the offsets, all in sixteenths of a step, and both shifts are
arithmetic. The noise is uniform over about -NA to +NA, so its rms value is
NA / sqrt(3). Because code k stands for k + 1/2 steps, the converter has no
bias once the noise spans a step or more.

Note that the floor in m(n) makes the channel take its delay in whole chips
rounded down. With D > 0 the first slip of the channel comes only when the
drift reaches a full chip, and with D < 0 it comes at chip 1. Either way the
delay trails the continuous drift by half a chip on average, while a lane
shifts at half a chip. The lane that follows such a channel best therefore
runs somewhat slower than D, and in the cases below it sits one to three
lanes from the one nearest D.

Cases
-----

The cases are written by ``python3 model/make_cases.py --out tests/cases``
(five lanes, the build's LANES), which takes about 20 seconds and prints one line for each case.
It exits with 1, after writing the files, if a case fails to show what it is
meant to show:

- DETECTED and SATURATED must be as intended,
- the best lane must have the peak of the lane that puts most of the main
  path's chips on one bank address (a tie with it is fine),
- PEAK_LAG must be that lag, and within one lag of d + floor((508 x SYMBOLS -
  1) x D / 10^8) mod 508, the path's lag at the end of the preamble,
- FIRST_PATH must be PEAK_LAG, or the planted early path in ``multipath``
  and ``lane2``, or one lag earlier where the drift leaves the path across
  two lags,
- the check named for the case in the table must hold.

Four codes are used. The m-sequence has b_0 to b_6 = 1 and b_n = b_(n-7)
xor b_(n-6) for n = 7 to 126, and t_n = 1 - 2 b_n. Its periodic
autocorrelation is -1 off the peak, so a path leaves nothing above the noise
at the other lags. The ternary code is the m-sequence with element i set to
0 where i mod 16 = 5, which puts one zero in every CODE word, coded 10 in the
odd words and 00 in the even ones. The biased code is the m-sequence with
every third -1 element set to 0, counting from the first. Its sum C is +21,
so every correlation rests on the 21 x s_f half steps that the arithmetic
adds back. The negated code is the m-sequence times -1. Its element 9 is -1
and its sum C is -1, where every other code has element 9 at +1.

Registers are at their reset values unless listed. Lanes are lanes of the
five-lane build, and the window checks in every file include the best lane at
PEAK_LAG, FIRST_PATH, PEAK_LAG + 1, 0 and 507, and a few lags in other
lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Exercises
     - Settings
     - DET
     - LANE
     - PEAK_LAG
     - FIRST_PATH
     - SAT
   * - ``workload``
     - The reset registers on a plain preamble
     - 64 symbols, ternary code, path (137, 14, -10), D = 60, NA = 24
     - 1
     - 0
     - 137
     - 93
     - 0
   * - ``long``
     - 4,096 symbols (one in the last fold), a weak path, an outer lane
     - m-sequence, path (301, 1, 0), D = 130, NA = 48, CORR_SHIFT 3
     - 1
     - 4
     - 303
     - 303
     - 0
   * - ``short16``
     - The shortest preamble, one symbol in the last fold
     - 16 symbols, ternary code, path (45, 18, 12), D = -40, NA = 24
     - 1
     - 0
     - 44
     - 44
     - 0
   * - ``drift_up``
     - Slips to lower offsets at the first and the last boundary, and the
       same-address bypass
     - 128 symbols, m-sequence, path (250, 20, 8), D = 20,700, NA = 40,
       ``nb_offset`` = 20,000, SPACING 255
     - 1
     - 1
     - 263
     - 262
     - 0
   * - ``drift_down``
     - Slips to higher offsets at the first and the last boundary
     - 128 symbols, m-sequence, path (20, -8, 11), D = -20,700, NA = 48,
       ``nb_offset`` = -20,000, SPACING 255
     - 1
     - 1
     - 6
     - 6
     - 0
   * - ``lane2``
     - The centre lane as the best lane, the negated code, a weak first path
       8 chips before the peak
     - 128 symbols, negated code, paths (150, 5, -3), (158, 20, 8),
       D = 20,700, NA = 40, ``nb_offset`` = 19,745, SPACING 255, FP_WINDOW 16
     - 1
     - 2
     - 171
     - 162
     - 0
   * - ``lane3``
     - Lane 3 as the best lane, with its noise floor above NOISE_MIN
     - 128 symbols, m-sequence, path (420, -12, 17), D = 20,700, NA = 44,
       ``nb_offset`` = 19,490, SPACING 255
     - 1
     - 3
     - 433
     - 432
     - 0
   * - ``multipath``
     - A weak first path 8 chips before the peak and a strong tail
     - 128 symbols, m-sequence, paths (392, 4, 3), (400, 22, -8),
       (403, 12, 14), (406, -9, 11), NA = 16
     - 1
     - 0
     - 400
     - 392
     - 0
   * - ``saturate``
     - Clamped partial sums
     - 128 symbols, m-sequence, path (77, 56, -40), NA = 8, CORR_SHIFT 0
     - 1
     - 0
     - 77
     - 77
     - 1
   * - ``clean``
     - The floor clamp, with every lag but the path exactly 0
     - 1,024 symbols, m-sequence, path (211, 24, -24), NA = 0, CORR_SHIFT 5,
       FP_WINDOW 255, NOISE_MIN 0
     - 1
     - 0
     - 211
     - 211
     - 0
   * - ``dc_offset``
     - The half step added back, with no DC offset
     - 128 symbols, biased code, path (333, 5, 3), NA = 42
     - 1
     - 0
     - 333
     - 333
     - 0
   * - ``nodetect``
     - Noise alone
     - 64 symbols, m-sequence, path (100, 0, 0), NA = 32
     - 0
     - 0
     - 311
     - 311
     - 0
   * - ``latency``
     - The worst latency, with the first path at the far end of the search
     - 16 symbols, m-sequence, paths (145, 4, 3), (400, 20, -14), D = 40,000,
       NA = 32, ``nb_offset`` = 31,448, SPACING 255, FP_WINDOW 255
     - 1
     - 0
     - 402
     - 147
     - 0

A path is given as (d, aI, aQ), and ``nb_offset`` is 0 unless listed. The
reset value of THRESHOLD_SCALE is 12.0, because at 4.0 the minimum-block
floor lets about one noise lag in 15 pass the threshold test. In
``workload`` FIRST_PATH is a lag 44 before the peak where a sidelobe of the
ternary code, which is not a perfect sequence, passes the test. The case is
kept as it is because it exercises the search over the whole window.

Some results need a word of explanation:

- In ``workload`` and ``short16`` no lane slips, so all banks are equal and
  lane 0 wins the tie.
- In ``long`` the path moves by two chips during the preamble. Lane 4 (0.8
  ppm), the outermost lane, follows it best, and its peak is at 301 + 2 =
  303.
- In ``drift_up`` the best lane 1 (197.45 ppm) slips down at boundaries 1,
  3, ..., 25, and the path ends at 250 + 13 = 263. The path straddles 262 and
  263 in the last folds, so 262 passes as the first path. In ``drift_down``
  lane 1 (-202.55 ppm) slips up at the same boundaries, and the path ends at
  20 - 14 = 6.
- ``lane2`` and ``lane3`` move the lanes of ``drift_up`` up by one and two
  places (``nb_offset`` 19,745 and 19,490), so the lane at 197.45 ppm is lane
  2 or lane 3 and follows the path as lane 1 does there. The lanes above it
  slip at the same boundaries and tie with it, and the lower index wins. In
  ``lane2`` the early path ends across lags 162 and 163, and 162 is the first
  to pass. With FP_WINDOW at 16, a noise lag 60 before the peak that passes
  the test stays out of the search.
- In ``multipath`` the early path at 392 has 4.5% of the peak magnitude, and
  the tail paths at 403 and 406 have 63% and 37%.
- In ``saturate`` the best lane ends at I = 32,767, Q = -32,768, so
  PEAK_MAG is 2,147,418,113.
- In ``clean`` the smallest block sum is 0, and the NOISE_MIN of 0 acts as 1,
  so NOISE_FLOOR is 1 and the threshold product is 64. A first-path test that
  was not strict, on an unclamped floor, would return PEAK_LAG - 255.
- In ``dc_offset`` the peak is about 430 times the floor. Without the half
  step the constant 21 x s_f per fold would raise the floor to 212,731 and
  the peak would no longer pass (the generator checks this).
- ``nodetect`` fails the threshold test, not DETECT_MIN, and reports
  FIRST_PATH equal to PEAK_LAG.
- ``latency`` has 5n + 1 symbols and FP_WINDOW at 255, which is the worst
  case of the latency table (*Bullace-ACQ specification*, *Latency*). The
  path sits one chip later in each fold (three by the last one). At five
  lanes every lane slips at the first two fold boundaries only, so all tie,
  lane 0 wins and the peak ends at 400 + 2 = 402. The early path ends at
  147, exactly PEAK_LAG - 255 and the first lag of the search. A search
  that started one lag late would miss it and report a lag next to the
  peak. The drift is there for the twelve-lane derivative, where lane 11
  alone follows it and wins (*Twelve-lane derivative* below).

Case file
~~~~~~~~~

A case file holds one 32-bit hexadecimal value a line for ``$readmemh``,
each followed by a ``//`` comment naming the field. The header lines are
comments only. Signed values are in two's complement, and ``nb_offset`` is
sign-extended from 16 bits.

.. list-table::
   :header-rows: 1

   * - Line
     - Field
   * - 0
     - LANES that the case was generated for
   * - 1
     - Seed
   * - 2 to 8
     - SYMBOLS, SPACING, CORR_SHIFT, THRESHOLD_SCALE, DETECT_MIN, FP_WINDOW,
       NOISE_MIN
   * - 9
     - ``nb_offset``
   * - 10 to 13
     - D, NA, dcI, dcQ
   * - 14
     - Number of paths NP (1 to 4)
   * - 15 to 26
     - Paths 0 to 3 as (d, aI, aQ), unused paths 0
   * - 27 to 34
     - CODE words 0 to 7, as configured
   * - 35 to 42
     - Transmitted code words 0 to 7
   * - 43
     - Expected RESULT_LO, with SEQUENCE as 0 (the testbench fills it in)
   * - 44
     - Expected RESULT_HI (PEAK_MAG)
   * - 45
     - Expected NOISE_FLOOR of the best lane
   * - 46 to 59
     - Expected LANE_OFFSET of lanes 0 to 13 (0 at and above LANES)
   * - 60
     - Number of window checks NWIN (0 to 8)
   * - 61 to 76
     - Window checks as (address, word), address = lane x 65,536 + lag
   * - 77
     - Number of result words computed this way (1), reserved

``python3 model/stimulus.py tests/cases/NAME.txt N`` prints the first N
``fe_sample`` words of a case, which helps when a testbench's own stimulus
has to be compared with the model's. ``python3 model/test_model.py`` checks
the model against small examples worked by hand.

Runs
----

The testbench (``tb/bullace_acq_tb.sv``, with its body in
``tb/acq_bench.svh``) stands in for the narrowband modem,
the front end, the result sink and an AHB-Lite master around one
``bullace_acq``. For a case it reads the file with ``$readmemh``, writes and
reads back the registers, sets ENABLE, strobes, generates the preamble words
from the stimulus above and compares what the engine reports with the file.
It runs from the project root, once for each run, with ``+test=NAME`` and
``+period_ns=`` set to the sample clock period (10.016 when it is absent).
The fabric clock has a period of 20 ns and starts 3.3 ns after the sample
clock, so the edges of the two clocks slide past each other by 32 ps a
period. Inputs change 1 ns after a rising edge and outputs are read at the
falling edge, which keeps the bench free of races in every simulator.

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line that starts with ``BENCH FAIL`` and the time, and the run goes on to
its end, or to the 25th failure, and then stops with an error. A watchdog
ends a run that stalls. The random values that the bench uses (idle bus
fields, ``nb_offset`` outside the strobe cycle, ``res_ready`` in one step of
``backpressure``) come from the simulator's seed, and no check depends on
them.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

These checks run throughout every run:

- Every word loaded into the result slot must equal the next expected
  result, with SEQUENCE counted by the bench since the last sample reset. A
  word that no acquisition should give fails.
- ``res_data`` must hold while ``res_valid`` is 1 and ``res_ready`` is 0,
  and ``res_valid`` may fall only after a transfer or in a sample reset.
- The latency, counted from the cycle that carries the last preamble word to
  the first cycle with ``res_valid`` high, must be at most 1,600 cycles. It
  is not measured for a result that waited behind a full slot.
- ``fe_agc_hold`` must be 1 in cycles T + 3 to T + NW + 2 after a strobe
  accepted in cycle T, and 0 in every other cycle. After an abort by ENABLE
  or by the fabric reset it has 40 cycles to fall.
- ``fe_acquired`` must equal DETECTED of the last loaded word from the
  cycle after the load at the latest, and must be 0 from the fourth cycle
  after an accepted strobe.
- On the bus, every accepted transfer must have a wait state, an ERROR must
  take exactly two cycles, and outside a data phase ``hreadyout`` must be 1
  and ``hresp`` 0.
- ``hrdata`` may change only in the cycle that ends a transfer or in the
  first cycle of an ERROR, where it becomes 0. It holds through wait states
  and between transfers. The interface defines ``hrdata`` only in the last
  cycle of a transfer, so this check holds the slave to the RTL's own
  behaviour, which keeps the bus quiet while a window read waits.
- After the resets have acted, ``res_valid``, ``fe_agc_hold``,
  ``fe_acquired``, ``hreadyout`` and ``hresp`` must never be unknown, and
  neither may ``res_data`` while valid or a register read. This matters in
  the four-state simulator, where the SRAMs and the data-path registers
  start unknown.

Lane clocks
~~~~~~~~~~~

Every lane gates its own registers and its SRAM (``acq_lane``, *Bullace-ACQ
units*), and a gate that runs when it should not costs power without
changing any result. The gated clocks can only be seen inside the design,
at the clock gate cells and the SRAMs' clock pins, and the sign-off
command's bench rules do not let a bench reach inside it. The bench
therefore does not check them. A schedule of the lane clocks, counted by
counters bound to the clock gate cell and the SRAM model, was tried and
caught a lane gate forced on and a dropped SRAM clock pulse, but sign-off's
``design`` check failed it for the binds, and it was taken out. The
gating itself is checked by structure (``make gating``) and by power.

The runs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it does beyond the checks above
   * - ``workload``
     - ``workload``
     - One acquisition, then STATUS, RESULT_LO, RESULT_HI, NOISE_FLOOR,
       LANE_OFFSET of every lane and the window checks. Prints both figures.
   * - ``long``
     - ``long``
     - The same for 4,096 symbols. Prints the latency.
   * - ``latency``
     - ``latency``
     - The same for the worst latency. The case must have 5n + 1 symbols and
       FP_WINDOW at 255. Prints the latency.
   * - ``aborts``
     - ``short16``
     - One acquisition, then a second one aborted in fold 0 by clearing
       ENABLE. Every lane must read alike at the lags around the cut.
   * - ``cases_a``
     - ``short16``, ``drift_up``, ``drift_down``, ``lane2``, ``nodetect``
     - The same for each case in turn, and SEQUENCE must count 1 to 5.
   * - ``cases_b``
     - ``multipath``, ``saturate``, ``clean``, ``dc_offset``, ``lane3``
     - As ``cases_a``.
   * - ``resets``
     - ``short16``, ``saturate``
     - Each reset alone in mid-acquisition and while a word is offered, and
       the sample reset in scan mode and with ``clk_sample`` stopped.
   * - ``bus``
     - ``short16``
     - Reset values, field masks, refusal rules, bus order and the window
       timeout.
   * - ``backpressure``
     - ``short16``, ``nodetect``
     - A result held in the engine behind a full slot, then ``res_ready``
       at random.

Any other ``+test=NAME`` runs the case NAME alone, as in ``workload``.

In ``resets`` the bench checks the following, in this order:

- A sample reset while a word is offered clears ``res_valid`` and
  ``fe_acquired`` within 0.5 ns, and the word is never transferred. During
  the reset STATUS shows SAMPLE_RESET with RUNNING and BUSY at 0, the result
  registers keep the last result, and a window read gets ERROR at once. A
  strobe in the first cycle after ``rst_sample_n`` rises is ignored.
- A sample reset in mid-acquisition, with the previous word still offered,
  clears ``res_valid`` and ``fe_agc_hold`` at once, and the acquisition
  gives no result.
- A sample reset in ``saturate``, 100 cycles after the last preamble word,
  gives no result. At that point the three-symbol last fold is still waiting
  for the ring, which takes about 200 cycles more to finish the fold before
  it, and the banks are already clamped. The next acquisition
  (``short16``) gives its result with SEQUENCE 1 and SATURATED at 0. A ring
  pass left over from the reset would clamp the banks again and set
  SATURATED.
- Clearing ENABLE in mid-acquisition aborts it without a result.
- A fabric reset in mid-acquisition aborts it without a result. A write of
  SYMBOLS in the first cycle after ``rst_fabric_n`` rises must land, and
  every other register must read its reset value.
- A fabric reset, and in a second acquisition a write of 0 to CTRL, while a
  word waits for ``res_ready`` must leave the word valid and unchanged until
  it is taken.
- With ``scan_mode`` at 1 (``scan_en`` at 0), a sample reset while a word is
  offered must clear ``res_valid`` and ``fe_acquired`` within 0.5 ns, and the
  word is never transferred. ``scan_mode`` returns to 0 before
  ``rst_sample_n`` rises.
- With ``clk_sample`` stopped, a sample reset must clear the outputs within
  0.5 ns, and STATUS must show SAMPLE_RESET with RUNNING and BUSY at 0.
  The reset is then released with the clock still stopped. Once
  SAMPLE_RESET has fallen, RUNNING must still be 0, because the sample
  domain has not had an edge to take the enable.
- A sample reset in ``drift_up``, in cycle T + 1,025, in which fold 1's
  first lag sits in the lanes' input registers and every lane but lane 0
  has a slip pending. Until the next acquisition the window must show each
  bank by bank address. Fold 0 wrote the same sums at the same addresses in
  every lane, so lags 1, 137, 300 and 505 must read alike in all lanes.
  Lags 506 and 507 are left out because the reset cuts their writes.

``bus`` first reads every register at its reset value and tries every
refusal: unmapped addresses, each ``hsize`` other than 2, misaligned
addresses, writes to read-only registers and the window, lanes from LANES to
15, lags 508 to 511, and SYMBOLS of 0, 15, 4,097 and 8,191. Every register
must still read its reset value afterwards. Writes of all ones then show the
field masks, and IDLE and BUSY transfers and a write with ``hsel`` low must
change nothing. The bus order is checked with back-to-back transfers:

- During a sample reset, CTRL = 1 must get ERROR, and a SPACING write and a
  CTRL = 0 write right behind it must both be accepted.
- With ENABLE at 0, a SPACING write, CTRL = 1, another SPACING write and a
  CODE write in a row must give OKAY, OKAY, ERROR, ERROR, and SPACING keeps
  the first value.
- A SYMBOLS write right behind CTRL = 0 may be refused because RUNNING lags,
  but if it is accepted it must land.

A strobe while disabled, a strobe in mid-preamble and a strobe after the last
preamble word are ignored, and a window read in mid-preamble gets ERROR. After
the result the window checks must read back correctly. For the timeout, the
bench stops ``clk_sample`` three fabric cycles after a window read is
accepted, so the sample side may have seen the request but cannot have
answered it. The read must end in ERROR after 62 to 72 wait states. Two more
window reads must get ERROR within three wait states while the old
acknowledge is outstanding. Once ``clk_sample`` runs again, window reads are
repeated until one is answered, and no answer may carry the old word. Both
words must then read correctly.

In ``backpressure`` the first result stays in the slot with ``res_ready``
low, and a second acquisition of ``nodetect`` is started. When its result is
due, no word may have been loaded, STATUS must show RUNNING and BUSY with
SEQUENCE still 1, a strobe is ignored and a window read gets ERROR. When
``res_ready`` rises, both words must be transferred in order, the second
loaded at most two cycles after the first was taken. A third acquisition runs
with ``res_ready`` at random.

In ``aborts`` the first acquisition of ``short16`` leaves every bank alike,
because no lane slips. ENABLE is then cleared in the second acquisition
about 200 cycles into fold 0, where every lane writes the same sums at the
same addresses. The abort reaches the lanes a cycle or two after the write
ends, and the bench reads every lane at the two lags before and the eight
lags after the lag that was in the lanes' input registers at that moment.
They must all read alike, so a lane that lets one more sum through after
the abort fails the run.

Reset crossings
~~~~~~~~~~~~~~~

A zero-delay simulation cannot show a reset that reaches two registers of
the other clock domain at different edges, so ``make reset-split`` runs a
testbench of its own beside the bench (``tb/reset_split``). It runs two
copies of the five-lane block from the same stimulus. In one the reset
falls 0.2 ns before an edge E of the other domain's clock, in the other
0.2 ns after it, and E lies at least 1 ns from every edge of the reset's own
clock. Right after E the registers named below are copied from the late
copy into the early one, which then runs on alone and is checked against
the interface specification. In a design where each domain sees the other's
reset only through a synchronizer, only that synchronizer's first stage
differs at E, so the copy changes nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset and the registers copied
     - Expected
   * - a
     - ``rst_fabric_n`` about 300 cycles into fold 0 of ``short16``;
       ``u_control.ps_valid`` and ``abort``
     - ``fe_agc_hold`` 0 within a few cycles of the abort, no result
   * - b
     - ``rst_fabric_n`` while the short last fold passes the ring (lag
       about 100); ``u_control.tap_valid``, ``tap_lag`` and ``ring_shift``.
       SYMBOLS, CODE and ENABLE are then written again and the modem strobes
     - a right result within the latency bound
   * - c
     - ``rst_sample_n`` while a WINDOW read waits for its answer;
       ``u_cdc.win_done`` and ``win_error``
     - the read ends with ERROR at once, and the next window read is OKAY
   * - d
     - a short ``rst_fabric_n`` (2 ns, or one to three ``clk_fabric``
       cycles) at offsets of 0.5 to 59.5 ns after a WINDOW read's request
       rises, then a read of another lag in the first cycle after the
       release
     - the second read ends with its own word or with ERROR, never with
       another word
   * - e
     - after a result and a fabric reset that clears it, ``rst_sample_n``
       pulses of 3, 12 and 25 ns, each starting 5 ns after a ``clk_fabric``
       edge; no register copied
     - the fabric sees every pulse as a sample reset, and RESULT_LO,
       RESULT_HI and STATUS read 0 after it
   * - f
     - after a result and an idle WINDOW read of lane 0, lag 5, the modem
       strobes again and the same read is made 20 cycles later; the sample
       domain answers it busy. ``rst_sample_n`` falls in the cycle after the
       fabric's acknowledge synchronizer shows the answer;
       ``u_sample_reset_fabric_sync.stage1``
     - the read ends with ERROR
   * - g
     - ``rst_fabric_n`` at the ``clk_sample`` edge at which a start copies
       the configuration; none
     - the configuration copy is equal in both copies
   * - h
     - ``rst_fabric_n`` at the ``clk_sample`` edge at which the sample
       domain takes a WINDOW read's lane and lag; none
     - the lane and lag are equal in both copies

In cases g and h no register is copied, so any difference between the
copies after E is a sample register that took the fabric reset in the
middle of its cycle.

``make reset-split-cases`` applies six patches from
``tests/cases/reset_split`` to copies of the RTL. The first restores the
reset synchronizers that cleared the other domain's registers at once, and
cases a to c must fail on it. The second restores the window handshake in
which a fabric reset could hand a later read the answer of the read that it
cut, and case d must fail on it. The third restores the two-flop
synchronizer that took ``rst_sample_n`` as data and missed a pulse shorter
than a ``clk_fabric`` cycle, and case e must fail on it. The last three
give the sample reset back to ``answer_busy`` (case f), let the sample
domain copy the configuration registers with no held copy between (case g),
and give the fabric reset back to the window lane and lag (case h). The
first and third forms have no ``u_sample_reset_fabric_sync``, so the bench
is built for them with ``SPLIT_TWO_STAGE_VIEW`` defined, which leaves out
the lines that name it.

Figures
~~~~~~~

``workload``, ``long`` and ``latency`` print ``FIGURE latency_cycles N`` with
the latency defined above. ``workload`` also prints ``FIGURE
sample_rate_msps X``, which is the number of samples in the whole folds
(2,540 for each fold, 30,480 for 64 symbols) over the cycles from the strobe
word to the word that holds the last of them, times 99.84 MHz. The engine
never stalls the front end, so the figure is 499.2 whenever the result is
right.

The design description of the five-lane block keeps its seven runs, because
its release records hold the figures of exactly those runs. ``latency`` and
``aborts`` are run by hand there. At five lanes ``latency`` measures 1,204
cycles, the total of the latency table (``+test=latency`` on the Verilator
build that sign-off's bench check makes, and in the four-state simulator).

Results
~~~~~~~

The current RTL (LANES = 5) passes every run in Verilator and in the
four-state simulator, with the cases in ``tests/cases``. The times are for
the Verilator build that sign-off makes (``-O1``, one thread), each run
timed alone with ``/usr/bin/time`` on a machine of 15 cores that was shared
with layout and sign-off jobs (load average 8 to 9 over one minute). Wall
time and CPU time agreed within 0.05 s in every run, so the figures below
are CPU time. No run was timed on an idle machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - CPU time
     - Before the clock checks
     - Latency (cycles)
   * - ``workload``
     - pass
     - 79 us
     - 0.7 s
     - 0.7 s
     - 708
   * - ``long``
     - pass
     - 4.19 ms
     - 35.8 s
     - 31.4 s
     - 1,013
   * - ``cases_a``
     - pass
     - 542 us
     - 4.8 s
     - 3.9 s
     - 1,013, 810, 810, 762, 635
   * - ``cases_b``
     - pass
     - 1.64 ms
     - 14.0 s
     - 13.8 s
     - 810, 810, 899, 810, 810
   * - ``resets``
     - pass
     - 468 us
     - 2.9 s
     - 2.7 s
     -
   * - ``bus``
     - pass
     - 51 us
     - 0.2 s
     - 0.2 s
     -
   * - ``backpressure``
     - pass
     - 191 us
     - 1.5 s
     - 1.4 s
     -

``workload`` prints a sample rate of 499.2 Msps, and the window read in
``bus`` timed out after 67 wait states. To show that the bench fails on a
wrong answer, ``workload`` was run with PEAK_MAG in its case raised by one.
It failed on the result word and on RESULT_HI. The bus checks were each
seen to fail on a mutant (*Mutants* in the run records).

The seven runs simulate 7.16 ms together. With the lane clock counters
they took 59.9 s of CPU time, and 54.1 s without them, timed one run at a
time in the same session on a machine loaded with layout and sign-off jobs
(load average 8 to 9 on 15 cores), with wall time equal to CPU time. The
sign-off bench check of the bench as it stands reported 47 s for the seven
runs. Sign-off allows 40 s for all runs together, so the bench is about
7 to 14 s over. No single run reaches 40 s, but ``long`` alone takes about
35 s. No figure was taken on an idle machine.

The runs do not cover a SEQUENCE wrap past 255, strobes in the second and
third cycles after a sample reset, a window read cut by a sample reset while
it waits, or a master that drops its next transfer after the first ERROR
cycle.

Twelve-lane derivative
----------------------

``bullace_acq_l12`` is the engine with twelve lanes (INFO reads 12) and the
ports and registers of ``bullace_acq``. Its lanes reach the detector in
groups of four, each through a compare stage of its own, which adds cycles
to the latency and changes no result. The model and the testbench body
therefore serve both builds.

Testbench
~~~~~~~~~

Sign-off runs the bench top that a design description names and does not
override parameters, so the derivative has a top of its own. Each top holds
only its case folder and the design instance, and includes the shared body
``tb/acq_bench.svh``.

.. list-table::
   :header-rows: 1

   * - Top
     - Design
     - Cases
     - Design description
   * - ``bullace_acq_tb`` (``tb/bullace_acq_tb.sv``)
     - ``bullace_acq``
     - ``tests/cases``
     - ``design.json``
   * - ``bullace_acq_l12_tb`` (``tb/l12/bullace_acq_l12_tb.sv``)
     - ``bullace_acq_l12``
     - ``tests/cases_l12``
     - ``design_l12.json``

The body takes the lane count from INFO, so every check above runs at twelve
lanes as it does at five. The bench reads twelve lane offsets, expects lanes
12 to 15 to be refused, and compares all twelve lanes in the window after a
sample reset and in ``aborts``. Only the case lists of ``cases_a`` and
``cases_b`` depend on the lane count.

Cases
~~~~~

``python3 model/make_cases.py --lanes 12`` writes the 23 cases of
``tests/cases_l12`` in about 6 seconds. The ten cases that both builds share
are computed for twelve lanes, ``drift_up`` is written with its own
``nb_offset``, ``lane2`` and ``lane3`` are left out, and twelve cases of its
own are added. The generator checks them as it checks the five-lane ones,
and also which lane wins and which lanes tie with it.

Every lane should be the best lane in some run, because only the best lane
reports its SATURATED flag, its noise floor and its first-path pass. With
SPACING 255 the lanes sit 2.55 ppm apart, lane k at ``nb_offset`` + (2k -
11) x 1.275 ppm. As in ``lane2`` and ``lane3``, a channel at 207 ppm is
followed equally well by three neighbouring lanes, and ``nb_offset`` moves
that band across the lanes. Where the band ends at lane 0 or lane 11, so
that the next lane inward falls outside it, that lane wins alone.
The ``fan`` cases do the same on 16 symbols. From a doubled rate of 59,056
up (295.28 ppm) a lane slips at the first two of the three fold boundaries,
which follows a 350 ppm channel best, and ``nb_offset`` makes lane N the
first lane of that band.

.. list-table::
   :header-rows: 1

   * - Case
     - Exercises
     - Settings
     - LANE
     - PEAK_LAG
     - FIRST_PATH
     - Tied with
   * - ``drift_up``
     - As at five lanes, with a slip pending in every lane but lane 0 when
       fold 1 begins
     - As at five lanes, ``nb_offset`` = 20,900
     - 1
     - 263
     - 262
     - 2, 3
   * - ``lane0``
     - Drift up followed by the bottom lane alone
     - 128 symbols, ternary code, path (88, 15, -9), D = 20,700, NA = 40,
       ``nb_offset`` = 21,785, SPACING 255
     - 0
     - 101
     - 100
     -
   * - ``lane7``
     - Lane 7, the last of lanes 4 to 7, tied with lanes 8 and 9 of the
       next group
     - 128 symbols, m-sequence, path (75, 14, 14), D = 20,700, NA = 40,
       ``nb_offset`` = 19,490, SPACING 255
     - 7
     - 88
     - 87
     - 8, 9
   * - ``lane10``
     - A lane above 9, a weak first path 6 chips before the peak
     - 128 symbols, negated code, paths (300, 5, 4), (306, -18, 12),
       D = 20,700, NA = 40, ``nb_offset`` = 18,725, SPACING 255, FP_WINDOW 32
     - 10
     - 319
     - 312
     - 11
   * - ``lane11``
     - Drift down followed by the top lane alone, a weak first path 6 chips
       before the peak and a tail
     - 128 symbols, m-sequence, paths (481, 6, 3), (487, -10, 18),
       (490, 8, 6), D = -20,700, NA = 36, ``nb_offset`` = -21,785,
       SPACING 255
     - 11
     - 473
     - 467
     -
   * - ``clean127``
     - ``clean`` on 127 symbols, whose last fold has two symbols
     - As ``clean``, 127 symbols
     - 0
     - 211
     - 211
     - all
   * - ``fan2`` to ``fan9``
     - Lane N (2 to 6, 8, 9) as the best lane, with a first path 20 chips
       before the peak
     - 16 symbols, m-sequence, paths (380, 5, 4), (400, 20, -14),
       D = 35,000, NA = 32, ``nb_offset`` = 30,421 - 255 (N - 2),
       SPACING 255
     - N
     - 402
     - 382
     - N + 1 to 11

In ``lane0``, ``lane10`` and ``lane11`` the window checks read the best lane
at PEAK_LAG, FIRST_PATH, PEAK_LAG + 1, 0 and 507, and every twelve-lane case
reads lane 11 at lag 31. Of the shared cases, ``long`` is won by lane 8
(1.0 ppm), ``drift_down`` by lane 4 (ties with 5 and 6) and ``clean`` by
lane 4 (ties with 5 to 7), because the outer lanes slip once in 1,024
symbols. ``latency`` is won by lane 11 alone, the only lane fast enough to
slip at all three boundaries, and its peak ends at 400 + 3 = 403 with
FIRST_PATH 148. The others are won by lane 0 as at five lanes.

Runs
~~~~

``design_l12.json`` lists eight runs. ``long`` is left out, because it
alone takes longer than sign-off allows for all runs together. For the same
reason ``clean127`` stands in for the 1,024-symbol ``clean``, and ``fan4``
for ``drift_down``, whose slips to higher offsets ``lane11`` also shows.
All three are still written to ``tests/cases_l12`` and run alone with
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases at twelve lanes
     - Best lanes
   * - ``workload``
     - ``workload``
     - 0
   * - ``latency``
     - ``latency``
     - 11
   * - ``cases_a``
     - ``short16``, ``drift_up``, ``lane0``, ``lane10``, ``nodetect``,
       ``fan2``, ``fan3``, ``fan4``, ``fan5``
     - 0, 1, 0, 10, 0, 2, 3, 4, 5
   * - ``cases_b``
     - ``multipath``, ``saturate``, ``clean127``, ``dc_offset``, ``lane7``,
       ``lane11``, ``fan6``, ``fan8``, ``fan9``
     - 0, 0, 0, 0, 7, 11, 6, 8, 9
   * - ``resets``
     - ``short16``, ``saturate``, ``drift_up``
     - 0
   * - ``bus``
     - ``short16``
     - 0
   * - ``backpressure``
     - ``short16``, ``nodetect``
     - 0
   * - ``aborts``
     - ``short16``
     - 0

Results
~~~~~~~

Every run passes at twelve lanes, in sign-off's bench check and in the
four-state simulator. The figures below come from ``signoff run
signoff/bullace_acq_l12.toml --only bench,mutants,coverage`` at commit
7ed2546, in which each lane group's stage also registers the first-path
and window-read commands, on a machine shared with layout jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency (cycles)
   * - ``workload``
     - 712
   * - ``latency``
     - 1,208
   * - ``long`` (not in the runs, ``make l12-bench-long``)
     - 1,017

The eight runs took 43.6 s of simulation together, over the 40 s aim on
the loaded machine; an earlier check of nearly the same runs gave 35.4 s
and another 48 s as the load changed, so the figure moves by about half
with the load. Sign-off's build takes its cell models from sign-off and is
about three times slower than one with plain latch models: ``long`` takes
86.5 s on it against 28.0 s for the five-lane bench timed the same way,
and 18 s of wall time in the four-state simulator, where ``make
l12-bench-long`` runs it.

The derivative's lanes take their SRAM read address and enable from
registers that form them a cycle early (``REGISTERED_READ``, *Bullace-ACQ
units*). The macro must see the same address and enable at the same edge
as before, and a wrong address would put a wrong sum into the bank and the
peak, the floor and the window reads that the cases check. No test looks
at the registers directly: a read enabled where the original logic held it
back for a pending write to the same address is invisible at the ports,
because the bypass supplies that sum. Sign-off's run of the derivative's
seventh layout (commit aaaac03) had every bench run passing with the same
latencies (712 on the workload, 1,208 at worst), gatesim passing from four
start states, mutants 29 of 30 and 19 of 20, 99.69% of lines and 98.91% of
branches (the offset's wrap from 507 to 0 on a downward slip is not taken,
in the new logic as in the lane's own); eqcheck proves the synthesized netlist equal to the RTL (``make
l12-equivalence``).

Every latency is 4 cycles above the five-lane one for the same preamble
(708 and 1,204 there): the compare stage adds 3 cycles and the registered
first-path command one more. The worst case is ``latency`` at 1,208
cycles, which sign-off reports as ``bench_max_latency_cycles``, and ``long``
agrees with 1,208 - 191 = 1,017.

The same sign-off run gave these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench
     - 8 runs pass, 43.6 s
     - 40 s
   * - Mutants, all modules
     - 29 of 30 caught (1 proved equivalent)
     - 26
   * - Mutants, control
     - 19 of 20 caught
     - 14
   * - Lines
     - 927 of 930 (99.7%)
     - 90%
   * - Branches
     - 337 of 340 (99.1%)
     - 90%

An earlier run, before ``drift_up`` had its own ``nb_offset`` and before the
``fan`` cases and ``aborts`` were added, caught 28 of 30 and 16 of 20. Four
of its six survivors were in lanes that no case put first or that no run
read after an abort, and a test can see them. Lane 2's SATURATED flag set on
every stream and lane 3's minimum block taken before the block was complete
are now caught by ``fan2`` and ``fan3``. Lane 3's fold boundary taken while
not streaming is caught by the window after a sample reset, now that
``drift_up`` leaves a slip pending in lane 3 at twelve lanes. Lane 7 writing
one more sum after an abort is caught by ``aborts``. The two survivors left
cannot be seen at the ports. In the run at commit 7ed2546 they are mutant 25,
the group stage's copy of ``start`` held high in lane 2's clock-gate enable,
which changes only the gated clock, and mutant 95, the window answer
captured in every cycle of a read, which is always overwritten before it is
used (*Mutants* in the run records). Both stay listed.

To show that the new checks fail on a wrong answer, ``lane10`` was run with
PEAK_MAG raised by one (it failed on the result word and RESULT_HI),
``latency`` with FP_WINDOW at 64 (it failed the worst-case check as well as
the result), and the five-lane ``nodetect`` was put into the twelve-lane
folder (``case nodetect was made for 5 lanes``). The generator failed its
own checks when ``fan3`` or ``drift_up`` had ``nb_offset`` moved, or
``clean127`` a lower CORR_SHIFT.
