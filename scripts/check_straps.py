#!/usr/bin/env python3
"""Met5 straps of the power grid against the chip's pitch."""
import argparse
import re
import sys

# no cache folder in scripts/
sys.dont_write_bytecode = True
from check_floorplan import Failure, Report

LAYER = "met5"
NETS = ("VPWR", "VGND")
WIDTH = 3.2
PITCH = 180.0
TOLERANCE = 0.005
ROW_HEIGHT = 2.72


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Failure("%s is not a DEF with units" % path)
    scale = float(units.group(1))

    rows = [(int(x), int(y), int(x) + int(nx) * int(sx), int(y) + int(ny) * max(int(sy), 1))
            for x, y, nx, ny, sx, sy in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                text, re.M)]
    if not rows:
        raise Failure("%s has no rows" % path)
    core = (min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
            max(r[2] for r in rows) / scale, max(r[1] for r in rows) / scale + ROW_HEIGHT)

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Failure("%s has no SPECIALNETS" % path)
    straps = []
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2})",
                entry):
            if layer != LAYER:
                continue
            (x0, y0), (x1, y1) = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append({"net": name.group(1), "width": int(width) / scale,
                           "x0": int(x0) / scale, "y0": int(y0) / scale,
                           "x1": int(x1) / scale, "y1": int(y1) / scale})
    return core, straps


def check(report, core, straps):
    report.check(bool(straps), "%d %s straps on %s" % (len(straps), "/".join(NETS), LAYER))
    if not straps:
        return
    others = sorted({s["net"] for s in straps} - set(NETS))
    report.check(not others, "no other net on %s%s" % (LAYER, " (found %s)" % " ".join(others) if others else ""))
    widths = sorted({round(s["width"], 3) for s in straps})
    report.check(widths == [WIDTH], "strap width %s um (%s)" % (WIDTH, " ".join("%g" % w for w in widths)))

    # Straps run across the core. Rows of horizontal straps are judged by y.
    horizontal = [s for s in straps if s["y0"] == s["y1"]]
    vertical = [s for s in straps if s["x0"] == s["x1"]]
    across = horizontal if len(horizontal) >= len(vertical) else vertical
    if across is horizontal:
        low, high, start, end = core[0], core[2], core[1], core[3]
        place = [(s["y0"], s["net"], min(s["x0"], s["x1"]), max(s["x0"], s["x1"])) for s in across]
    else:
        low, high, start, end = core[1], core[3], core[0], core[2]
        place = [(s["x0"], s["net"], min(s["y0"], s["y1"]), max(s["y0"], s["y1"])) for s in across]
    report.check(len(across) == len(straps), "every strap %s" % ("horizontal" if across is horizontal else "vertical"))

    full = sorted(p for p in place if p[2] <= low + TOLERANCE and p[3] >= high - TOLERANCE)
    short = sorted(p for p in place if p not in full)
    report.check(not short, "every strap spans the core from %.2f to %.2f um%s" % (
        low, high, "".join("\n      %s at %.2f runs %.2f to %.2f" % (n, c, a, b) for c, n, a, b in short[:6])))

    nets = [p[1] for p in full]
    turns = [i for i in range(1, len(nets)) if nets[i] == nets[i - 1]]
    report.check(not turns, "nets alternate (%s)%s" % (
        " ".join(n[1] for n in nets),
        "".join("\n      %s twice at %.2f and %.2f" % (nets[i], full[i - 1][0], full[i][0]) for i in turns[:6])))

    gaps = [b[0] - a[0] for a, b in zip(full, full[1:])]
    report.check(all(abs(g - PITCH / 2) <= TOLERANCE for g in gaps), "%s and %s %.1f um apart (%s)" % (
        NETS[0], NETS[1], PITCH / 2, " ".join(sorted({"%.2f" % g for g in gaps}))))

    for net in NETS:
        centres = [c for c, n, _, _ in full if n == net]
        if not centres:
            report.check(False, "%s has straps" % net)
            continue
        steps = [b - a for a, b in zip(centres, centres[1:])]
        wrong = [(a, b - a) for a, b in zip(centres, centres[1:]) if abs(b - a - PITCH) > TOLERANCE]
        report.check(not wrong, "%s every %.1f um, %d straps from %.2f to %.2f (steps %s)%s" % (
            net, PITCH, len(centres), centres[0], centres[-1],
            " ".join(sorted({"%.2f" % s for s in steps})) or "none",
            "".join("\n      %.2f um after %.2f" % (step, at) for at, step in wrong[:6])))
        margins = (centres[0] - start, end - centres[-1])
        report.check(max(margins) < PITCH, "%s covers the core, %.2f and %.2f um from its edges (under %.0f)"
                     % (net, margins[0], margins[1], PITCH))


def move_strap(path, out, distance):
    """copy of the DEF with the fourth met5 strap of VGND moved across the core"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    start = text.index("\n    - VGND ", text.index("\nSPECIALNETS"))
    pattern = re.compile(r"((?:ROUTED|NEW)\s+%s\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+)"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)" % LAYER)
    found = list(pattern.finditer(text, start))[3]
    head, x0, y0, x1, y1 = found.groups()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    step = int(distance * scale)
    if y0 == y1:
        y0, y1 = int(y0) + step, int(y1) + step
    else:
        x0, x1 = int(x0) + step, int(x1) + step
    with open(out, "w") as handle:
        handle.write(text[:found.start()] + "%s( %s %s ) ( %s %s )" % (head, x0, y0, x1, y1) + text[found.end():])
    print("moved the fourth VGND strap by %g um into %s" % (distance, out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="floorplan DEF with the power grid")
    parser.add_argument("--move", metavar="OUT", help="write a copy with one strap moved 10 um to OUT, then check it")
    args = parser.parse_args()
    try:
        if args.move:
            move_strap(args.def_file, args.move, 10.0)
            args.def_file = args.move
        core, straps = read_def(args.def_file)
    except (Failure, ValueError, IndexError, AttributeError) as error:
        print("check_straps: cannot check: %s" % error)
        return 2

    report = Report()
    print("Straps in %s, core %.2f %.2f %.2f %.2f um" % ((args.def_file,) + core))
    check(report, core, straps)
    if report.misses:
        print("check_straps: FAIL, %d misses" % report.misses)
        return 1
    print("check_straps: pass, %s alternate at %.0f um a net, %.1f um wide, over the whole core"
          % (" and ".join(NETS), PITCH, WIDTH))
    return 0


if __name__ == "__main__":
    sys.exit(main())
