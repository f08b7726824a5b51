#!/usr/bin/env python3
"""Endpoint slack of two sign-off runs on one layout, by path class."""
import argparse
import collections
import os
import re
import sys

CORNERS = (("ss_100C_1v60", "max"), ("ff_n40C_1v95", "min"))
MODES = ("func", "shift")


def read_slacks(path):
    """slack rows of sign-off's sta.tsv: (kind, check, endpoint) -> slack"""
    if not os.path.isfile(path):
        raise SystemExit("compare_slack: cannot read %s" % path)
    slacks = {}
    for line in open(path):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            slacks[(fields[1], fields[2], fields[5])] = float(fields[4])
        except (IndexError, ValueError):
            raise SystemExit("compare_slack: cannot parse %s: %s" % (path, line.strip()))
    if not slacks:
        raise SystemExit("compare_slack: no slack rows in %s" % path)
    return slacks


def path_class(endpoint, check):
    if "u_latch/" in endpoint:
        return "read latch D"
    if "u_macro/" in endpoint:
        return "SRAM input pin"
    if check in ("recovery", "removal"):
        return "asynchronous reset"
    if "/" not in endpoint:
        return "output port"
    unit = re.match(r"(g_lane\[\d\]|g_row|u_\w+)", endpoint)
    return "%s register" % (unit.group(1) if unit else "other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off output folder of the reference run")
    parser.add_argument("after", help="sign-off output folder of the changed run")
    args = parser.parse_args()

    failing_total = 0
    for mode in MODES:
        for corner, kind in CORNERS:
            before = read_slacks(os.path.join(args.before, "timing", mode, corner, "sta.tsv"))
            after = read_slacks(os.path.join(args.after, "timing", mode, corner, "sta.tsv"))
            classes = collections.defaultdict(lambda: {"count": 0, "before": None, "after": None,
                                                       "failing": 0, "loss": 0.0})
            for key, slack in after.items():
                if key[0] != kind:
                    continue
                entry = classes[path_class(key[2], key[1])]
                entry["count"] += 1
                entry["after"] = slack if entry["after"] is None else min(entry["after"], slack)
                entry["failing"] += slack < 0
                if key in before:
                    old = before[key]
                    entry["before"] = old if entry["before"] is None else min(entry["before"], old)
                    entry["loss"] = max(entry["loss"], old - slack)
            failing = sum(entry["failing"] for entry in classes.values())
            failing_total += failing
            print("%s %s %s: %d endpoints, %d failing" % (mode, corner, kind,
                  sum(entry["count"] for entry in classes.values()), failing))
            for name, entry in sorted(classes.items(), key=lambda item: item[1]["after"]):
                print("  %-24s %6d  worst %8.3f -> %8.3f  failing %5d  largest loss %.3f" % (
                    name, entry["count"], entry["before"] if entry["before"] is not None else float("nan"),
                    entry["after"], entry["failing"], entry["loss"]))
    print("compare_slack: %d failing endpoints in the second run" % failing_total)


if __name__ == "__main__":
    main()
