#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import sys
import traceback

import numpy as np

from acq_model import (LAGS, Registers, accumulate, acquire, correlate, encode_code,
                       first_path, fold, lane_offsets, noise_floor, scale)
from make_cases import MSEQ
from stimulus import Channel, chips, xorshift


def test_xorshift():
    assert list(xorshift(1, 3)) == [270369, 67634689, 2647435461]


def test_single_tap():
    code = np.zeros(127, dtype=np.int64)
    code[0] = 1
    stream = np.zeros(5 * LAGS, dtype=np.int64)
    stream[10] = 3
    stream[LAGS + 20] = -4

    folded, sizes = fold(stream, 5)
    corr = correlate(folded, sizes, code)
    assert corr[0, 10] == 2 * 3 + 5
    assert corr[0, 20] == 2 * -4 + 5
    assert corr[0, 11] == 5

    scaled = scale(corr, 0)
    assert (scaled[0, 10], scaled[0, 20], scaled[0, 11]) == (6, -1, 3)


def test_slips():
    assert lane_offsets(39371, 3) == [0, LAGS - 1, LAGS - 1]
    assert lane_offsets(-39371, 3) == [0, 1, 1]
    assert lane_offsets(39370, 3) == [0, 0, LAGS - 1]

    # After a slip down, lag l + 1 of the new fold lands on the address of lag l.
    scaled = np.zeros((2, LAGS), dtype=np.int64)
    scaled[0, 3] = 7
    scaled[1, 4] = 5
    bank, saturated = accumulate(scaled, [0, LAGS - 1])
    assert bank[3] == 12 and not saturated

    bank, _ = accumulate(scaled, [0, 1])
    assert bank[3] == 7 and bank[5] == 5


def test_saturation():
    scaled = np.zeros((2, LAGS), dtype=np.int64)
    scaled[:, 0] = 20000
    scaled[:, 1] = -20000
    scaled[:, 2] = 16000
    bank, saturated = accumulate(scaled, [0, 0])
    assert (bank[0], bank[1], bank[2]) == (32767, -32768, 32000)
    assert saturated

    bank, saturated = accumulate(scaled[:, 2:3].repeat(LAGS, axis=1), [0, 0])
    assert not saturated


def test_floor_clamp():
    magnitude = np.zeros(LAGS, dtype=np.int64)
    magnitude[480:] = 10**9
    assert noise_floor(magnitude, 0) == 1
    assert noise_floor(magnitude, 5) == 5

    magnitude[:480] = 100
    magnitude[40] = 31
    assert noise_floor(magnitude, 0) == (31 * 100 + 31) >> 5


def test_strict_first_path():
    magnitude = np.zeros(LAGS, dtype=np.int64)
    magnitude[200] = 1000
    magnitude[150] = 4
    assert first_path(magnitude, 200, 64, 64) == 200
    magnitude[150] = 5
    assert first_path(magnitude, 200, 64, 64) == 150

    # The window wraps below lag 0.
    magnitude[:] = 0
    magnitude[10] = 1000
    magnitude[500] = 5
    assert first_path(magnitude, 10, 64, 64) == 500


def test_clean_path():
    # Codes 1 and -2 stand for +1.5 and -1.5 steps, and every other sample is code 0.
    code = encode_code(MSEQ)
    channel = Channel(seed=1, paths=[(100, 24, 0)], code=code)
    stream_i, stream_q = chips(channel, 16 * LAGS)
    assert set(stream_i.tolist()) == {-2, 0, 1} and not stream_q.any()

    result = acquire(Registers(symbols=16, code=code), 0, 2, stream_i, stream_q)
    lane = result.lanes[0]
    assert lane.bank_i[100] == 3 * ((127 * 5 * 3 + 4) >> 3) + ((127 * 3 + 4) >> 3)
    assert lane.bank_i[104] == -6 and lane.bank_i[101] == -3
    assert (lane.bank_q == -3).all()
    assert (result.peak_lag, result.peak_mag) == (100, 762 ** 2 + 9)
    assert result.noise_floor == (8 * 45 + 24 * 18) >> 5
    assert result.detected and result.first_path == 100 and not result.saturated
    assert result.lane == 0 and result.offsets == [0, 0]
    assert result.result_lo == 100 | 100 << 9 | 1 << 22


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {test.__name__} line {line.lineno}: {line.line}")
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
