#!/usr/bin/env python3
"""Picture of a global route's congestion report: overflow per area of the die, with the SRAMs outlined."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
MACRO = re.compile(r"^\s*-\s+(\S+)\s+sky130_sram\S*.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                   re.M | re.S)
SRAM_SIZE = (683.1, 416.54)


class MapError(Exception):
    pass


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("def_file", help="a DEF of the same layout, for the die and the SRAMs")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    try:
        report = read_text(args.report)
        layout = read_text(args.def_file)
        die = DIE.search(layout)
        units = UNITS.search(layout)
        if not die or not units:
            raise MapError(f"{args.def_file}: no DIEAREA or UNITS")
        if report.strip() and "violation type" not in report:
            raise MapError(f"{args.report}: no violation entries")
    except MapError as error:
        print(f"congestion_map: {error}")
        return 2

    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width = int((x1 - x0) / args.scale) + 1
    height = int((y1 - y0) / args.scale) + 1
    overflow = np.zeros((height, width))
    total = 0
    for _kind, _capacity, _usage, congestion, bx0, by0, bx1, by1 in VIOLATION.findall(report):
        c0, c1 = int((float(bx0) - x0) / args.scale), int((float(bx1) - x0) / args.scale) + 1
        r0, r1 = int((float(by0) - y0) / args.scale), int((float(by1) - y0) / args.scale) + 1
        overflow[r0:r1, c0:c1] += int(congestion)
        total += int(congestion)

    # Black for none, then blue through red to white at the heaviest tenth
    pixels = np.zeros((height, width, 3))
    level = np.clip(overflow / max(np.percentile(overflow[overflow > 0], 90) if total else 1, 1), 0, 1)
    pixels[..., 0] = np.where(overflow > 0, 80 + 175 * level, 24)
    pixels[..., 1] = np.where(overflow > 0, 40 + 200 * level ** 3, 24)
    pixels[..., 2] = np.where(overflow > 0, 200 * (1 - level), 24)

    for _name, mx, my, orient in MACRO.findall(layout):
        mx, my = int(mx) / dbu, int(my) / dbu
        c0, c1 = int((mx - x0) / args.scale), int((mx + SRAM_SIZE[0] - x0) / args.scale)
        r0, r1 = int((my - y0) / args.scale), int((my + SRAM_SIZE[1] - y0) / args.scale)
        for row in (r0, min(r1, height - 1)):
            pixels[row, c0:c1] = (0, 200, 200)
        for column in (c0, min(c1, width - 1)):
            pixels[r0:r1, column] = (0, 200, 200)

    write_png(args.png, pixels[::-1])
    print(f"congestion_map: {total} tracks of overflow drawn in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
