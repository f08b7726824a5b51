#!/usr/bin/env python3
"""Share of a frozen layout's instances that an ECO added, removed, resized or moved."""

import argparse
import collections
import re
import sys

from def_components import DefError, read_components, read_names

# Fill is taken out and put back by every ECO, so it is not counted
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")

# A banned cell replaced by a network of new cells named NAME_eco0, NAME_eco1, ...
PART = re.compile(r"(.+)_eco\d+$")


def without_fill(components):
    return {name: entry for name, entry in components.items() if not FILL.match(entry[0])}


def classify(frozen, eco, banned):
    kinds = collections.Counter()
    replaced = collections.Counter()
    for name, (master, status, x, y, orient) in frozen.items():
        after = eco.get(name)
        if after is None:
            kind = "removed"
        elif after[0] != master:
            kind = "resized"
        elif after[2:] != (x, y, orient):
            kind = "moved"
        else:
            continue
        if master in banned:
            replaced[kind] += 1
        else:
            kinds[kind] += 1

    for name in eco.keys() - frozen.keys():
        part = PART.match(name)
        if part and part.group(1) in frozen and frozen[part.group(1)][0] in banned \
                and part.group(1) not in eco:
            replaced["added"] += 1
        else:
            kinds["added"] += 1
    return kinds, replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--limit", type=float, default=5.0, help="percent of the frozen instances")
    args = parser.parse_args()

    try:
        banned = set(read_names(args.banned))
        frozen = without_fill(read_components(args.frozen))
        eco = without_fill(read_components(args.eco))
    except DefError as error:
        print(f"eco_touched: {error}")
        return 2
    if not frozen:
        print(f"eco_touched: {args.frozen} has no instances besides fill")
        return 2

    kinds, replaced = classify(frozen, eco, banned)
    for kind in ("added", "removed", "resized", "moved"):
        print(f"{kind:8s} {kinds[kind]:7d}   banned replacements {replaced[kind]:6d}")
    touched = sum(kinds.values())
    share = 100.0 * touched / len(frozen)
    verdict = "pass" if share < args.limit else "FAIL"
    print(f"eco_touched: {verdict}, {touched} of {len(frozen)} instances touched ({share:.2f}%, "
          f"limit {args.limit:g}%), besides {sum(replaced.values())} for banned cells")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
