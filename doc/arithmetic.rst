Bullace-ACQ arithmetic
======================

This is the bit-exact definition of what the engine computes. The reference
model in ``model/`` follows it line by line, and the RTL must give the same
numbers for the same samples. All divisions round toward minus infinity
(floor), and ``>>`` is an arithmetic shift.

Folding
-------

Let P be SYMBOLS and x_n = (xi_n, xq_n) the code pair of preamble chip n,
n = 0 to 508P - 1, each from -4 to 3 (chip 0 is sample 0 of the strobe
word). The preamble is split into folds of five symbols (2,540 chips), and
the last fold holds the remaining P - 5f symbols if P is not a multiple of
five. Fold f has s_f symbols (5, or the remainder for the last).
The folded value of chip phase j (0 to 507) in fold f is

    F_f[j] = sum over u = 0 .. s_f - 1 of x at chip 2540f + 508u + j

for I and Q alike. It lies in -20 to 15 and is held in 6 bits.

Correlation
-----------

The code is c_i (i = 0 to 126) in {-1, 0, +1}, from the CODE registers. Its
sum is C = sum of c_i. For each fold and lag l (0 to 507) the correlation in
half steps is

    R_f[l] = 2 x (sum over i of c_i x F_f[(l + 4i) mod 508]) + s_f x C

for I and Q alike. The term s_f x C adds back the half step that each of the
s_f samples folded into a tap lacks, because code n stands for n + 1/2. In
half steps a sample lies within -7 to +7, so R lies within -4,445 to 4,445
and is held in 14 bits.

Scaling
-------

With S = CORR_SHIFT, the lane operand is

    A_f[l] = (R_f[l] + 2^S) >> (S + 1)

that is, R / 2^(S+1) rounded half up. It needs at most 13 bits.

Drift lanes
-----------

Lane k has the rate, in 0.01 ppm,

    2 r_k = 2 x nb_offset + (2k - (LANES - 1)) x SPACING

and the per-fold drift in units of 10^-8 chip

    D_k = 1,270 x (2 r_k)

(2,540 chips a fold times r_k x 10^-8). The lane keeps an accumulator a and
an offset o, both 0 at the start. Fold 0 is accumulated with o = 0. At each
boundary between fold f and fold f + 1 the lane computes a = a + D_k, then

- if a >= 50,000,000: a = a - 100,000,000 and o = (o - 1) mod 508,
- else if a < -50,000,000: a = a + 100,000,000 and o = (o + 1) mod 508,

and accumulates fold f + 1 with the new o. The boundary before a short last
fold counts like any other. With nb_offset and SPACING at their limits
(|2 r_k| <= 2 x 32,768 + 13 x 255), |D_k| stays below 87.5 x 10^6, so at most
one shift happens at a boundary, and a stays within -1.375 x 10^8 to
1.375 x 10^8 (29 bits signed).

Accumulation
------------

Each lane's bank holds B[a] = (BI[a], BQ[a]), 16-bit signed, for bank
addresses a = 0 to 507. For fold f, lag l and address a = (l + o) mod 508:

- fold 0: B[a] = sat(A_0[l])
- later folds: B[a] = sat(B[a] + A_f[l])

where sat clamps to -32,768 to 32,767, separately for I and Q. The lane's
SATURATED flag is set when any clamp changed a value in this acquisition.
Addresses 508 to 511 are never written.

Final values and noise floor
----------------------------

In the last fold the lane also computes, for each lag l in order 0 to 507,
the magnitude M[l] = BI^2 + BQ^2 of the value just written (32 bits
unsigned, at most 2^31). The peak is the largest M with the lowest l on a
tie. The block sums are N_b = sum of M[l] for l = 32b to 32b + 31,
b = 0 to 14 (lags 480 to 507 form no block). The noise floor is

    floor = max(min over b of N_b >> 5, max(NOISE_MIN, 1))

Detection and first path
------------------------

The best lane has the largest peak, the lowest index on a tie. With its
peak magnitude Mp, peak lag Lp and floor, the threshold product is
T = floor x THRESHOLD_SCALE (40 bits), and a magnitude m passes when
16 x m > T. DETECTED is (Mp > DETECT_MIN) and (16 x Mp > T).

If DETECTED, the best lane reads back M at lags (Lp - W + q) mod 508 for
q = 0 to W, W = FP_WINDOW, and FIRST_PATH is the first that passes. If not,
FIRST_PATH = Lp.

Reported offsets and the window
-------------------------------

Lane k reports its final offset o_k, and the value at lag l of the window is
B[(l + o_k) mod 508] of the last fold, packed as {BI, BQ}.
