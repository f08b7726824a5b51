#!/usr/bin/env python3
"""Write the testbench cases from the stimulus and the reference model."""

import argparse
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

from acq_model import (BLOCK, BLOCKS, FOLD_SYMBOLS, LAGS, Registers, acquire, encode_code,
                       fold_sizes, lane_offsets, lane_rates)
from stimulus import Channel, chips

WINDOW_CHECKS = 8
LANE_SLOTS = 14


# Codes

def m_sequence():
    bits = [1] * 7
    while len(bits) < 127:
        bits.append(bits[-7] ^ bits[-6])
    return 1 - 2 * np.array(bits)


MSEQ = m_sequence()

# One element in every CODE word is zero, coded 10 in the odd words and 00 in the even ones.
TERNARY_ZERO = np.arange(127) % 16 == 5
TERNARY = np.where(TERNARY_ZERO, 0, MSEQ)
TERNARY_TEN = TERNARY_ZERO & (np.arange(127) // 16 % 2 == 1)

# A third of the -1 elements are zero, so the code sum is +21 and a lost half step shows.
BIASED = MSEQ.copy()
BIASED[np.flatnonzero(MSEQ == -1)[::3]] = 0

CODES = {
    "mseq": encode_code(MSEQ),
    "negated": encode_code(-MSEQ),
    "ternary": encode_code(TERNARY, TERNARY_TEN),
    "biased": encode_code(BIASED),
}


@dataclass
class Case:
    name: str
    purpose: str
    registers: Registers
    channel: Channel
    nb_offset: int = 0
    detected: bool = True
    saturated: bool = False
    early_path: int = None
    first_spread: int = 0
    checks: list = field(default_factory=list)
    lanes: tuple = None


def case(name, purpose, symbols, seed, code, paths, drift=0, noise=0, dc=(0, 0),
         nb_offset=0, registers=None, **expect):
    registers = replace(registers or Registers(), symbols=symbols, code=CODES[code])
    channel = Channel(seed, drift, noise, dc[0], dc[1], paths, CODES[code])
    return Case(name, purpose, registers, channel, nb_offset, **expect)


def floor_unclamped(result):
    lane = result.lanes[result.lane]
    return int(lane.magnitude[:BLOCK * BLOCKS].reshape(BLOCKS, BLOCK).sum(axis=1).min()) >> 5


def floor_at_zero(case, result, codes):
    return floor_unclamped(result) == 0


def undetected_without_half_step(case, result, codes):
    lanes = len(result.lanes)
    other = acquire(case.registers, case.nb_offset, lanes, *codes, half_step=False)
    return not other.detected or other.peak_lag != result.peak_lag


SENSIBLE = Registers()
WIDE = replace(SENSIBLE, spacing=255)
NARROW_SEARCH = replace(WIDE, fp_window=16)


def wins(lane, ties=()):
    def check(case, result, codes):
        mags = [other.peak_mag for other in result.lanes]
        return (result.lane == lane and all(mags[k] == mags[lane] for k in ties)
                and all(mags[k] < mags[lane] for k in range(lane + 1, len(mags)) if k not in ties))
    return check


def worst_latency(case, result, codes):
    regs = case.registers
    return (regs.symbols % 5 == 1 and regs.fp_window == 255
            and result.first_path == (result.peak_lag - regs.fp_window) % LAGS)


def slips_first_but_lane_0(case, result, codes):
    rates = lane_rates(case.nb_offset, case.registers.spacing, len(result.lanes))
    return [lane_offsets(rate, 2)[1] == 0 for rate in rates] == [True] + [False] * (len(rates) - 1)


def fan(lane, lanes=12):
    # From a doubled rate of 59,056 up, a lane slips at the first two of the
    # three fold boundaries of 16 symbols, which follows a 350 ppm channel
    # best. nb_offset puts this lane first in that band.
    nb_offset = -(-(59056 - (2 * lane - (lanes - 1)) * 255) // 2)
    return case(f"fan{lane}", f"lane {lane} first of the lanes that follow a 350 ppm channel",
                16, 0xFA00 + lane, "mseq", [(380, 5, 4), (400, 20, -14)], drift=35000, noise=32,
                nb_offset=nb_offset, registers=WIDE, early_path=380,
                checks=[(f"lane {lane} wins, tied with every lane above it",
                         wins(lane, ties=range(lane + 1, lanes)))], lanes=(lanes,))


def slips_at_ends(step):
    def check(case, result, codes):
        folds = len(fold_sizes(case.registers.symbols))
        rates = lane_rates(case.nb_offset, case.registers.spacing, len(result.lanes))
        offsets = lane_offsets(rates[result.lane], folds)
        return ((offsets[1] - offsets[0]) % LAGS == step
                and (offsets[-1] - offsets[-2]) % LAGS == step)
    return check


CASES = [
    case("workload", "default registers, one path, small drift",
         64, 0x2F6E2B1, "ternary", [(137, 14, -10)], drift=60, noise=24, first_spread=None),
    case("long", "4,096 symbols, weak path, drift served by an outer lane",
         4096, 0x5EED0A1, "mseq", [(301, 1, 0)], drift=130, noise=48,
         registers=replace(SENSIBLE, corr_shift=3)),
    case("short16", "shortest preamble, one symbol in the last fold",
         16, 0x1600D, "ternary", [(45, 18, 12)], drift=-40, noise=24, registers=SENSIBLE),
    case("drift_up", "slips to lower offsets at the first and the last boundary",
         128, 0xD21F7, "mseq", [(250, 20, 8)], drift=20700, noise=40, nb_offset=20000,
         registers=WIDE, first_spread=1,
         checks=[("best lane slips down at both ends", slips_at_ends(LAGS - 1))], lanes=(5,)),
    # The twelve lanes span more, so nb_offset moves up to keep a slip pending in
    # every lane but lane 0 when fold 1 begins, which the testbench's window
    # check after a sample reset relies on.
    case("drift_up", "slips to lower offsets at the first and the last boundary",
         128, 0xD21F7, "mseq", [(250, 20, 8)], drift=20700, noise=40, nb_offset=20900,
         registers=WIDE, first_spread=1,
         checks=[("best lane slips down at both ends", slips_at_ends(LAGS - 1)),
                 ("every lane but lane 0 slips at the first boundary", slips_first_but_lane_0)],
         lanes=(12,)),
    case("drift_down", "slips to higher offsets at the first and the last boundary",
         128, 0xD0A1F, "mseq", [(20, -8, 11)], drift=-20700, noise=48, nb_offset=-20000,
         registers=WIDE, first_spread=1,
         checks=[("best lane slips up at both ends", slips_at_ends(1))]),
    case("lane2", "centre lane best, negated code, weak first path 8 chips before the peak",
         128, 0x2C3A, "negated", [(150, 5, -3), (158, 20, 8)], drift=20700, noise=40,
         nb_offset=19745, registers=NARROW_SEARCH, early_path=150, first_spread=1,
         checks=[("lane 2 wins", lambda case, result, codes: result.lane == 2)], lanes=(5,)),
    case("lane3", "lane 3 best, noise floor above NOISE_MIN",
         128, 0x2C3A, "mseq", [(420, -12, 17)], drift=20700, noise=44, nb_offset=19490,
         registers=WIDE, first_spread=1,
         checks=[("lane 3 wins", lambda case, result, codes: result.lane == 3),
                 ("floor above the clamp", lambda case, result, codes: floor_unclamped(result) > 1)],
         lanes=(5,)),
    case("lane0", "drift at the bottom lane, which wins alone",
         128, 0x10E0, "ternary", [(88, 15, -9)], drift=20700, noise=40, nb_offset=21785,
         registers=WIDE, first_spread=1, checks=[("lane 0 wins alone", wins(0))], lanes=(12,)),
    case("lane7", "lane 7 best, the last of its group of four, tied with lanes 8 and 9",
         128, 0x7A0, "mseq", [(75, 14, 14)], drift=20700, noise=40, nb_offset=19490,
         registers=WIDE, first_spread=1,
         checks=[("lane 7 wins, tied with lanes 8 and 9", wins(7, ties=(8, 9)))], lanes=(12,)),
    case("lane10", "lane 10 best, tied with lane 11, weak first path 6 chips before the peak",
         128, 0x10A0, "negated", [(300, 5, 4), (306, -18, 12)], drift=20700, noise=40,
         nb_offset=18725, registers=replace(WIDE, fp_window=32), early_path=300, first_spread=1,
         checks=[("lane 10 wins, tied with lane 11", wins(10, ties=(11,)))], lanes=(12,)),
    case("lane11", "drift down at the top lane, which wins alone, with a weak first path",
         128, 0x11E0, "mseq", [(481, 6, 3), (487, -10, 18), (490, 8, 6)], drift=-20700,
         noise=36, nb_offset=-21785, registers=WIDE, early_path=481, first_spread=1,
         checks=[("lane 11 wins alone", wins(11))], lanes=(12,)),
    case("multipath", "weak first path 8 chips before the peak, strong tail after it",
         128, 0x3A1F, "mseq", [(392, 4, 3), (400, 22, -8), (403, 12, 14), (406, -9, 11)],
         noise=16, early_path=392, registers=SENSIBLE),
    case("saturate", "partial sums clamp with CORR_SHIFT 0",
         128, 0x5A7, "mseq", [(77, 56, -40)], noise=8,
         registers=Registers(corr_shift=0), saturated=True),
    case("clean", "no noise, every other lag exactly zero, floor raised to 1",
         1024, 0xC1EA, "mseq", [(211, 24, -24)],
         registers=Registers(corr_shift=5, fp_window=255, noise_min=0),
         checks=[("floor below the clamp is 0", floor_at_zero)]),
    case("clean127", "clean on 127 symbols, with a last fold of two symbols",
         127, 0xC1EA, "mseq", [(211, 24, -24)],
         registers=Registers(corr_shift=5, fp_window=255, noise_min=0),
         checks=[("floor below the clamp is 0", floor_at_zero)], lanes=(12,)),
    case("dc_offset", "weak path, code sum 21, found only with the half step added back",
         128, 0xDC0, "biased", [(333, 5, 3)], noise=42, registers=SENSIBLE,
         checks=[("lost without the half step", undetected_without_half_step)]),
    case("nodetect", "noise only",
         64, 0x0DE7, "mseq", [(100, 0, 0)], noise=32, registers=SENSIBLE, detected=False),
    *[fan(lane) for lane in (2, 3, 4, 5, 6, 8, 9)],
    # At twelve lanes only lane 11 slips at all three fold boundaries and wins
    case("latency", "worst latency: 5n + 1 symbols, first path at the far end of a 255-lag window",
         16, 0x1A7E, "mseq", [(145, 4, 3), (400, 20, -14)], drift=40000, noise=32,
         nb_offset=31448, registers=replace(WIDE, fp_window=255), early_path=145,
         checks=[("first path at PEAK_LAG - 255 of 16 symbols", worst_latency),
                 ("lane 11 wins alone at twelve lanes",
                  lambda case, result, codes: len(result.lanes) != 12 or wins(11)(case, result, codes))]),
]


# Plausibility

def main_path(case):
    return max(case.channel.paths, key=lambda path: path[1] ** 2 + path[2] ** 2)


def matched_lane(case, lanes):
    # Book every chip of the main path to the bank address it lands on in each
    # lane. The lane that puts most chips on one address should win.
    symbols = case.registers.symbols
    n = np.arange(LAGS * symbols, dtype=np.int64)
    delay = n * case.channel.drift // 100_000_000
    folds = len(fold_sizes(symbols))
    best = None
    for k, two_rate in enumerate(lane_rates(case.nb_offset, case.registers.spacing, lanes)):
        offsets = np.array(lane_offsets(two_rate, folds))
        counts = np.bincount((delay + offsets[n // (FOLD_SYMBOLS * LAGS)]) % LAGS, minlength=LAGS)
        if best is None or counts.max() > best[1]:
            best = (k, counts.max(), int(counts.argmax()) - offsets[-1])
    lane, _, shift = best
    return lane, (main_path(case)[0] + shift) % LAGS


def end_lag(case):
    last_chip = LAGS * case.registers.symbols - 1
    return (main_path(case)[0] + last_chip * case.channel.drift // 100_000_000) % LAGS


def problems(case, result, lanes, codes):
    found = []
    if result.detected != case.detected:
        found.append(f"DETECTED {int(result.detected)}")
    if result.saturated != case.saturated:
        found.append(f"SATURATED {int(result.saturated)}")
    if result.detected:
        lane, lag = matched_lane(case, lanes)
        if result.lanes[lane].peak_mag != result.peak_mag:
            found.append(f"lane {lane} should win")
        if result.peak_lag != lag:
            found.append(f"peak expected at lag {lag}")
        if (result.peak_lag - end_lag(case) + 1) % LAGS > 2:
            found.append(f"peak far from lag {end_lag(case)} at the end of the preamble")
        if case.early_path is not None:
            early = (lag + case.early_path - main_path(case)[0]) % LAGS
            if (early - result.first_path) % LAGS > case.first_spread:
                found.append(f"first path expected at lag {early}")
        elif case.first_spread is not None:
            if (result.peak_lag - result.first_path) % LAGS > case.first_spread:
                found.append("first path before the path")
    elif result.first_path != result.peak_lag:
        found.append("FIRST_PATH differs from PEAK_LAG")
    for label, check in case.checks:
        if not check(case, result, codes):
            found.append(f"not shown: {label}")
    return found


# Case file

def window_checks(result, lanes):
    best = result.lane
    other = (best + lanes // 2) % lanes
    wanted = [(best, result.peak_lag), (best, result.first_path),
              (best, (result.peak_lag + 1) % LAGS), (best, 0), (best, LAGS - 1),
              (other, result.peak_lag), (0, 255), (lanes - 1, 31)]
    picked = []
    for pair in wanted:
        if pair not in picked:
            picked.append(pair)
    return [(k << 16 | lag, result.lanes[k].word(lag)) for k, lag in picked[:WINDOW_CHECKS]]


def case_lines(case, result, lanes):
    regs = case.registers
    channel = case.channel
    lines = [(lanes, "LANES"), (channel.seed, "seed"), (regs.symbols, "SYMBOLS"),
             (regs.spacing, "SPACING"), (regs.corr_shift, "CORR_SHIFT"),
             (regs.threshold_scale, "THRESHOLD_SCALE"), (regs.detect_min, "DETECT_MIN"),
             (regs.fp_window, "FP_WINDOW"), (regs.noise_min, "NOISE_MIN"),
             (case.nb_offset, "nb_offset"), (channel.drift, "drift"), (channel.noise, "NA"),
             (channel.dc_i, "dcI"), (channel.dc_q, "dcQ"), (len(channel.paths), "paths")]
    for p in range(4):
        delay, amplitude_i, amplitude_q = channel.paths[p] if p < len(channel.paths) else (0, 0, 0)
        lines += [(delay, f"path {p} delay"), (amplitude_i, f"path {p} aI"),
                  (amplitude_q, f"path {p} aQ")]
    lines += [(word, f"CODE {w}") for w, word in enumerate(regs.code)]
    lines += [(word, f"transmitted code {w}") for w, word in enumerate(channel.code)]
    lines += [(result.result_lo, "RESULT_LO"), (result.result_hi, "RESULT_HI"),
              (result.noise_floor, "NOISE_FLOOR")]
    offsets = result.offsets + [0] * (LANE_SLOTS - lanes)
    lines += [(offset, f"LANE_OFFSET {k}") for k, offset in enumerate(offsets)]
    checks = window_checks(result, lanes)
    lines.append((len(checks), "window checks"))
    for address, word in checks + [(0, 0)] * (WINDOW_CHECKS - len(checks)):
        lines += [(address, f"window lane {address >> 16} lag {address & 0xFFFF}"),
                  (word, "window word")]
    lines.append((1, "result words"))
    return lines


def write_case(path, case, result, lanes):
    option = "" if lanes == 5 else f" --lanes {lanes}"
    with open(path, "w") as out:
        out.write(f"// Generated by model/make_cases.py{option}, do not edit by hand.\n")
        out.write(f"// {case.name}: {case.purpose}\n")
        for value, label in case_lines(case, result, lanes):
            out.write(f"{value & 0xFFFFFFFF:08x} // {label}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=5)
    parser.add_argument("--out", help="tests/cases at five lanes, else tests/cases_lN")
    parser.add_argument("names", nargs="*", help="cases to write, all of the lane count by default")
    args = parser.parse_args()

    cases = [c for c in CASES if c.lanes is None or args.lanes in c.lanes]
    unknown = set(args.names) - {c.name for c in cases}
    if unknown or not 1 <= args.lanes <= LANE_SLOTS:
        parser.error(f"no case {sorted(unknown)} at {args.lanes} lanes" if unknown
                     else "LANES must be 1 to 14")
    out = args.out or ("tests/cases" if args.lanes == 5 else f"tests/cases_l{args.lanes}")
    os.makedirs(out, exist_ok=True)

    failed = 0
    for case in cases:
        if args.names and case.name not in args.names:
            continue
        codes = chips(case.channel, LAGS * case.registers.symbols)
        result = acquire(case.registers, case.nb_offset, args.lanes, *codes)
        write_case(os.path.join(out, case.name + ".txt"), case, result, args.lanes)

        found = problems(case, result, args.lanes, codes)
        failed += bool(found)
        print(f"{case.name:10s} detected {int(result.detected)} lane {result.lane:2d}"
              f" peak_lag {result.peak_lag:3d} first_path {result.first_path:3d}"
              f" saturated {int(result.saturated)} floor {result.noise_floor}"
              f" peak_mag {result.peak_mag}"
              + ("  FAIL: " + ", ".join(found) if found else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
