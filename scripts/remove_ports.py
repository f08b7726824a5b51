#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("no port " + " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            raise ValueError(f"{port} is not declared once as an output")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = remove_ports(handle.read(), args.ports)
    except (OSError, ValueError) as error:
        print(f"remove_ports: cannot take ports off {args.netlist}: {error}")
        return 2

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {' '.join(args.ports)} taken off {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
