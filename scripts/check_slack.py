#!/usr/bin/env python3
"""Negative slack or router violations at the last layout stage, unless signoff/pending lists them."""

import argparse
import json
import pathlib
import sys

STAGES = [
    ("6_report.json", "finish", "routed layout"),
    ("5_1_grt.json", "globalroute", "global route"),
    ("4_1_cts.json", "cts", "clock tree"),
    ("3_5_place_dp.json", "detailedplace", "placement"),
]

KEYS = {"setup": "flow_setup_slack", "hold": "flow_hold_slack"}
DRC_KEY = "flow_route_drc"


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path, help="the flow's log folder for the design")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--prefix", default="", help="prefix of this design's keys in the pending list")
    args = parser.parse_args()

    for file_name, prefix, stage in STAGES:
        path = args.logs / file_name
        if path.exists():
            break
    else:
        print(f"check_slack: no stage report in {args.logs}")
        return 2

    try:
        metrics = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"check_slack: cannot read {path}: {error}")
        return 2

    listed = {key[len(args.prefix):] for key in pending_keys(args.pending) if key.startswith(args.prefix)}
    failed = False
    for kind, key in KEYS.items():
        name = f"{prefix}__timing__{kind}__ws"
        if name not in metrics:
            print(f"check_slack: {path} has no {name}")
            return 2
        slack = float(metrics[name])
        total = float(metrics.get(f"{prefix}__timing__{kind}__tns", 0.0))
        verdict = "met"
        if slack < 0:
            verdict = "listed in signoff/pending" if key in listed else "MISSED"
            failed = failed or key not in listed
        print(f"{stage} {kind}: worst slack {slack:.3f} ns, total {total:.3f} ns, {verdict}")
    route = args.logs / "5_2_route.json"
    if prefix == "finish":
        try:
            errors = int(json.loads(route.read_text())["detailedroute__route__drc_errors"])
        except (OSError, ValueError, KeyError) as error:
            print(f"check_slack: no router DRC count in {route}: {error}")
            return 2
        verdict = "clean"
        if errors:
            verdict = "listed in signoff/pending" if DRC_KEY in listed else "MISSED"
            failed = failed or DRC_KEY not in listed
        print(f"detailed route: {errors} violations, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
