"""Bit-exact reference model of the Bullace-ACQ acquisition arithmetic."""

from dataclasses import dataclass, field

import numpy as np

LAGS = 508
CODE_LENGTH = 127
CODE_STRIDE = 4
FOLD_SYMBOLS = 5
BLOCK = 32
BLOCKS = 15
SUM_MIN = -32768
SUM_MAX = 32767
HALF_CHIP = 50_000_000
ONE_CHIP = 100_000_000


@dataclass
class Registers:
    symbols: int = 64
    spacing: int = 40
    corr_shift: int = 2
    threshold_scale: int = 192
    detect_min: int = 256
    fp_window: int = 64
    noise_min: int = 1
    code: tuple = (0,) * 8


@dataclass
class Lane:
    offset: int
    saturated: bool
    bank_i: np.ndarray
    bank_q: np.ndarray
    magnitude: np.ndarray
    peak_mag: int
    peak_lag: int
    floor: int

    def word(self, lag):
        address = (lag + self.offset) % LAGS
        return ((int(self.bank_i[address]) & 0xFFFF) << 16) | (int(self.bank_q[address]) & 0xFFFF)


@dataclass
class Result:
    first_path: int
    peak_lag: int
    lane: int
    detected: bool
    saturated: bool
    peak_mag: int
    noise_floor: int
    lanes: list = field(default_factory=list)

    @property
    def offsets(self):
        return [lane.offset for lane in self.lanes]

    @property
    def result_lo(self):
        return (self.first_path | self.peak_lag << 9 | self.lane << 18
                | int(self.detected) << 22 | int(self.saturated) << 23)

    @property
    def result_hi(self):
        return self.peak_mag


def decode_code(words):
    elements = np.zeros(CODE_LENGTH, dtype=np.int64)
    for i in range(CODE_LENGTH):
        bits = (words[i // 16] >> (2 * (i % 16))) & 3
        elements[i] = {1: 1, 3: -1}.get(bits, 0)
    return elements


def encode_code(elements, zero_bits=None):
    words = [0] * 8
    for i, value in enumerate(elements):
        if value == 1:
            bits = 1
        elif value == -1:
            bits = 3
        else:
            bits = 2 if zero_bits is not None and zero_bits[i] else 0
        words[i // 16] |= bits << (2 * (i % 16))
    return tuple(words)


# Folding

def fold_sizes(symbols):
    full, rest = divmod(symbols, FOLD_SYMBOLS)
    return [FOLD_SYMBOLS] * full + ([rest] if rest else [])


def fold(chips, symbols):
    sizes = fold_sizes(symbols)
    padded = np.zeros(len(sizes) * FOLD_SYMBOLS * LAGS, dtype=np.int64)
    padded[:symbols * LAGS] = chips[:symbols * LAGS]
    folded = padded.reshape(len(sizes), FOLD_SYMBOLS, LAGS).sum(axis=1)
    return folded, np.array(sizes, dtype=np.int64)


# Correlation

def code_matrix(code):
    matrix = np.zeros((LAGS, LAGS))
    lags = np.arange(LAGS)
    for i, value in enumerate(code):
        if value:
            matrix[(lags + CODE_STRIDE * i) % LAGS, lags] = value
    return matrix


def correlate(folded, sizes, code, half_step=True):
    # Float products are exact here, far below 2^53, and use the fast matrix path.
    taps = np.rint(folded.astype(np.float64) @ code_matrix(code)).astype(np.int64)
    if not half_step:
        return 2 * taps
    return 2 * taps + sizes[:, None] * int(code.sum())


def scale(corr, shift):
    return (corr + (1 << shift)) >> (shift + 1)


# Drift lanes

def lane_rates(nb_offset, spacing, lanes):
    return [2 * nb_offset + (2 * k - (lanes - 1)) * spacing for k in range(lanes)]


def lane_offsets(two_rate, folds):
    step = 1270 * two_rate
    accumulator = 0
    offset = 0
    offsets = [0]
    for _ in range(folds - 1):
        accumulator += step
        if accumulator >= HALF_CHIP:
            accumulator -= ONE_CHIP
            offset = (offset - 1) % LAGS
        elif accumulator < -HALF_CHIP:
            accumulator += ONE_CHIP
            offset = (offset + 1) % LAGS
        offsets.append(offset)
    return offsets


# Accumulation

def accumulate(scaled, offsets):
    bank = np.zeros(LAGS, dtype=np.int64)
    saturated = False
    for f, offset in enumerate(offsets):
        total = np.roll(scaled[f], offset)
        if f:
            total = total + bank
        bank = np.clip(total, SUM_MIN, SUM_MAX)
        saturated |= bool((bank != total).any())
    return bank, saturated


# Magnitudes, peak and floor

def magnitudes(bank_i, bank_q, offset):
    lags = (np.arange(LAGS) + offset) % LAGS
    return bank_i[lags] ** 2 + bank_q[lags] ** 2


def peak(magnitude):
    lag = int(np.argmax(magnitude))
    return int(magnitude[lag]), lag


def noise_floor(magnitude, noise_min):
    blocks = magnitude[:BLOCK * BLOCKS].reshape(BLOCKS, BLOCK).sum(axis=1)
    return max(int(blocks.min()) >> 5, max(noise_min, 1))


# Detection and first path

def passes(magnitude, threshold):
    return 16 * int(magnitude) > threshold


def first_path(magnitude, peak_lag, threshold, window):
    for q in range(window + 1):
        lag = (peak_lag - window + q) % LAGS
        if passes(magnitude[lag], threshold):
            return lag
    return peak_lag


def run_lane(scaled_i, scaled_q, offsets, noise_min):
    bank_i, saturated_i = accumulate(scaled_i, offsets)
    bank_q, saturated_q = accumulate(scaled_q, offsets)
    magnitude = magnitudes(bank_i, bank_q, offsets[-1])
    peak_mag, peak_lag = peak(magnitude)
    return Lane(offsets[-1], saturated_i or saturated_q, bank_i, bank_q, magnitude,
                peak_mag, peak_lag, noise_floor(magnitude, noise_min))


def acquire(registers, nb_offset, lanes, chips_i, chips_q, half_step=True):
    code = decode_code(registers.code)
    scaled = []
    for chips in (chips_i, chips_q):
        folded, sizes = fold(np.asarray(chips, dtype=np.int64), registers.symbols)
        scaled.append(scale(correlate(folded, sizes, code, half_step), registers.corr_shift))

    results = []
    for two_rate in lane_rates(nb_offset, registers.spacing, lanes):
        offsets = lane_offsets(two_rate, len(sizes))
        results.append(run_lane(scaled[0], scaled[1], offsets, registers.noise_min))

    # Lowest index wins a tie
    best = max(range(lanes), key=lambda k: (results[k].peak_mag, -k))
    lane = results[best]
    threshold = lane.floor * registers.threshold_scale
    detected = lane.peak_mag > registers.detect_min and passes(lane.peak_mag, threshold)
    if detected:
        path = first_path(lane.magnitude, lane.peak_lag, threshold, registers.fp_window)
    else:
        path = lane.peak_lag
    return Result(path, lane.peak_lag, best, detected, lane.saturated,
                  lane.peak_mag, lane.floor, results)
