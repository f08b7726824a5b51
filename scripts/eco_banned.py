#!/usr/bin/env python3
"""Instances of cells that the kit update bans, in a layout's DEF or a synthesized netlist."""

import argparse
import collections
import sys

from def_components import DefError, read_components, read_names, read_netlist_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the layout's DEF, or with --netlist a flat netlist")
    parser.add_argument("--netlist", action="store_true", help="read a gate-level Verilog netlist")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    args = parser.parse_args()

    try:
        banned = set(read_names(args.banned))
        if args.netlist:
            components = {name: (master,) for name, master in read_netlist_cells(args.def_file).items()}
        else:
            components = read_components(args.def_file)
    except DefError as error:
        print(f"eco_banned: {error}")
        return 2

    found = collections.Counter(master for master, *_ in components.values() if master in banned)
    for master, count in sorted(found.items()):
        print(f"MISS  {count:6d} {master}")
    if found:
        print(f"eco_banned: FAIL, {sum(found.values())} instances of banned cells in {len(components)}")
        return 1
    print(f"eco_banned: pass, none of {len(banned)} banned cells among {len(components)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
