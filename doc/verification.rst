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

The cases are written by ``python3 model/make_cases.py --lanes 12 --out
tests/cases``, which takes about 20 seconds and prints one line for each case.
It exits with 1, after writing the files, if a case fails to show what it is
meant to show:

- DETECTED and SATURATED must be as intended,
- the best lane must have the peak of the lane that puts most of the main
  path's chips on one bank address (a tie with it is fine),
- PEAK_LAG must be that lag, and within one lag of d + floor((508 x SYMBOLS -
  1) x D / 10^8) mod 508, the path's lag at the end of the preamble,
- FIRST_PATH must be PEAK_LAG, or the planted early path in ``multipath``,
  or one lag earlier where the drift leaves the path across two lags,
- the check named for the case in the table must hold.

Three codes are used. The m-sequence has b_0 to b_6 = 1 and b_n = b_(n-7)
xor b_(n-6) for n = 7 to 126, and t_n = 1 - 2 b_n. Its periodic
autocorrelation is -1 off the peak, so a path leaves nothing above the noise
at the other lags. The ternary code is the m-sequence with element i set to
0 where i mod 16 = 5, which puts one zero in every CODE word, coded 10 in the
odd words and 00 in the even ones. The biased code is the m-sequence with
every third -1 element set to 0, counting from the first. Its sum C is +21,
so every correlation rests on the 21 x s_f half steps that the arithmetic
adds back.

Registers are at their reset values unless listed. Lanes are lanes of a
12-lane build, and the window checks in every file include the best lane at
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
     - 73
     - 0
   * - ``long``
     - 4,096 symbols (one in the last fold), a weak path, an outer lane
     - m-sequence, path (301, 1, 0), D = 130, NA = 48, CORR_SHIFT 3,
       THRESHOLD_SCALE 192
     - 1
     - 8
     - 303
     - 303
     - 0
   * - ``short16``
     - The shortest preamble, one symbol in the last fold
     - 16 symbols, ternary code, path (45, 18, 12), D = -40, NA = 24,
       THRESHOLD_SCALE 192
     - 1
     - 0
     - 44
     - 44
     - 0
   * - ``drift_up``
     - Slips to lower offsets at the first and the last boundary, and the
       same-address bypass
     - 128 symbols, m-sequence, path (250, 20, 8), D = 20,700, NA = 40,
       ``nb_offset`` = 20,000, SPACING 255, THRESHOLD_SCALE 192
     - 1
     - 5
     - 263
     - 262
     - 0
   * - ``drift_down``
     - Slips to higher offsets at the first and the last boundary
     - 128 symbols, m-sequence, path (20, -8, 11), D = -20,700, NA = 48,
       ``nb_offset`` = -20,000, SPACING 255, THRESHOLD_SCALE 192
     - 1
     - 4
     - 6
     - 6
     - 0
   * - ``multipath``
     - A weak first path 8 chips before the peak and a strong tail
     - 128 symbols, m-sequence, paths (392, 4, 3), (400, 22, -8),
       (403, 12, 14), (406, -9, 11), NA = 16, THRESHOLD_SCALE 192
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
     - 4,096 symbols, m-sequence, path (211, 24, -24), NA = 0, CORR_SHIFT 5,
       FP_WINDOW 255, NOISE_MIN 0
     - 1
     - 5
     - 211
     - 211
     - 0
   * - ``dc_offset``
     - The half step added back, with no DC offset
     - 128 symbols, biased code, path (333, 5, 3), NA = 42, THRESHOLD_SCALE
       192
     - 1
     - 0
     - 333
     - 333
     - 0
   * - ``nodetect``
     - Noise alone
     - 64 symbols, m-sequence, path (100, 0, 0), NA = 32, THRESHOLD_SCALE 192
     - 0
     - 0
     - 311
     - 311
     - 0

A path is given as (d, aI, aQ), and ``nb_offset`` is 0 unless listed. Most
cases raise THRESHOLD_SCALE to 192 (12.0) because at the reset value of 4.0
the minimum-block floor lets about one noise lag in 15 pass the threshold
test. In ``workload``, which keeps the reset value, FIRST_PATH is therefore a
noise lag 64 before the peak, and the case is meant to catch exactly that
search. At 4.0 the noise of ``nodetect`` would also be detected, since its
peak (7,946) is above DETECT_MIN.

Some results need a word of explanation:

- In ``workload`` and ``short16`` no lane slips, so all banks are equal and
  lane 0 wins the tie.
- In ``long`` the path moves by two chips during the preamble. Lane 8 (1.0
  ppm) follows it best because of the half-chip lag of the channel, and its
  peak is at 301 + 2 = 303.
- In ``drift_up`` the best lane 5 (198.7 ppm) slips down at boundaries 1, 3,
  ..., 25, and the path ends at 250 + 13 = 263. The path straddles 262 and
  263 in the last folds, so 262 passes as the first path. In ``drift_down``
  lane 4 (-203.8 ppm) slips up at the same boundaries, and the path ends at
  20 - 14 = 6.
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

The testbench runs, with their seeds and results, are listed in this section.
