"""Preamble stimulus: coded pulses through a drifting multipath channel, noise and a 3-bit converter."""

import argparse
from dataclasses import dataclass, field

import numpy as np

from acq_model import CODE_LENGTH, CODE_STRIDE, LAGS, decode_code

MASK = 0xFFFFFFFF
PERIOD = CODE_LENGTH * CODE_STRIDE
IDLE_I = 3
IDLE_Q = -4


@dataclass
class Channel:
    seed: int
    drift: int = 0
    noise: int = 0
    dc_i: int = 0
    dc_q: int = 0
    paths: list = field(default_factory=list)
    code: tuple = (0,) * 8


def xorshift(seed, count):
    draws = np.empty(count, dtype=np.int64)
    x = seed
    for n in range(count):
        x ^= (x << 13) & MASK
        x ^= x >> 17
        x ^= (x << 5) & MASK
        draws[n] = x
    return draws


def pulses(code, transmitted):
    index = transmitted % PERIOD
    return np.where(index % CODE_STRIDE == 0, code[index // CODE_STRIDE], 0)


def quantize(value):
    return np.clip(value >> 4, -4, 3)


def chips(channel, count):
    draws = xorshift(channel.seed, 2 * count)
    code = decode_code(channel.code)

    n = np.arange(count, dtype=np.int64)
    transmitted = n - (n * channel.drift) // 100_000_000
    signal_i = np.zeros(count, dtype=np.int64)
    signal_q = np.zeros(count, dtype=np.int64)
    for delay, amplitude_i, amplitude_q in channel.paths:
        pulse = pulses(code, transmitted - delay)
        signal_i += amplitude_i * pulse
        signal_q += amplitude_q * pulse

    noise_i = ((((draws[0::2] >> 8) & 255) - 128) * channel.noise) >> 7
    noise_q = ((((draws[1::2] >> 8) & 255) - 128) * channel.noise) >> 7
    return (quantize(signal_i + noise_i + channel.dc_i),
            quantize(signal_q + noise_q + channel.dc_q))


def pack(codes_i, codes_q):
    word = 0
    for k, (i, q) in enumerate(zip(codes_i, codes_q)):
        word |= ((int(i) & 7) << 3 | (int(q) & 7)) << (6 * k)
    return word


IDLE_WORD = pack([IDLE_I] * 5, [IDLE_Q] * 5)


def words(channel, count):
    codes_i, codes_q = chips(channel, 5 * count)
    return [pack(codes_i[5 * w:5 * w + 5], codes_q[5 * w:5 * w + 5]) for w in range(count)]


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def read_case(path):
    with open(path) as case_file:
        values = [int(line.split("//")[0], 16) for line in case_file if line.split("//")[0].strip()]
    seed, drift, noise, dc_i, dc_q, count = values[1], *map(signed, values[10:15])
    paths = [tuple(map(signed, values[15 + 3 * p:18 + 3 * p])) for p in range(count)]
    return Channel(seed, drift, noise, dc_i, dc_q, paths, tuple(values[35:43]))


def main():
    parser = argparse.ArgumentParser(description="Print the fe_sample words of a case, strobe word first.")
    parser.add_argument("case")
    parser.add_argument("count", type=int, nargs="?", default=8)
    args = parser.parse_args()
    print(f"idle {IDLE_WORD:08x}")
    for w, word in enumerate(words(read_case(args.case), args.count)):
        print(f"{w:5d} {word:08x}")


if __name__ == "__main__":
    main()
