#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate, per unit and overall."""
import argparse
import re
import sys

GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|s?dfr|s?dfs|s?dfb|dfx|dfrt|dfbb)\w*_\d+$")
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf\w*|bufbuf|inv|clkinv|clkinvlp)_\d+$")
CLOCKS = ("clk_sample", "clk_fabric")

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_CLOCKS = ("clk0", "clk1")
LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")

# The input stage, the reset synchronizers, the crossings and the bus slave
# run on the free clock. The tree keeps its registered code copies and
# control its state and pin registers on the free clock, about a quarter of
# each, so every other unit must have FLOOR of its flops gated. Every SRAM
# clock pin and read latch must be gated.
FREE_UNITS = ("u_input", "u_sample_reset", "u_sample_reset_fabric", "u_sample_reset_fabric_sync", "u_cdc", "u_ahb")
FLOOR = 0.75
OVERALL = 0.90


class Failure(Exception):
    pass


def read_cells(text, path):
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        raise Failure("%s holds no cells" % path)
    return cells


def bypass(text, cells, gate):
    """the netlist with the loads of one gate's GCLK moved onto its CLK"""
    if gate not in cells or not GATE.match(cells[gate][0]):
        raise Failure("%s is not a clock gate" % gate)
    gated, free = cells[gate][1]["GCLK"], cells[gate][1]["CLK"]
    pattern = re.compile(r"\.(CLK|GATE_N|clk0|clk1)\(\s*%s\s*\)" % re.escape(gated))
    text, count = pattern.subn(lambda found: ".%s(%s)" % (found.group(1), free), text)
    if count == 0:
        raise Failure("%s drives no CLK pin" % gate)
    print("bypassed %s: %d clock pins moved from %s to %s" % (gate, count, gated, free))
    return text


def unit_of(name):
    found = re.match(r"(g_\w+\[\d+\]|u_\w+)\.", name)
    return found.group(1) if found else "(top)"


def clock_sources(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def source(net):
        gated = None
        for _ in range(64):
            if net in CLOCKS:
                return net, gated
            owner = driver.get(net)
            if owner is None:
                return "net %s" % net, gated
            master, pins = cells[owner]
            if GATE.match(master):
                if gated is None:
                    gated = owner
                net = pins.get("CLK")
            elif REPEATER.match(master):
                net = pins.get("A")
            else:
                return "cell %s" % owner, gated
        return "a loop", gated

    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or placed Verilog netlist")
    parser.add_argument("--bypass", metavar="GATE", help="judge a copy with this gate's GCLK bypassed")
    parser.add_argument("--copy", help="where to write that copy")
    args = parser.parse_args()

    try:
        try:
            text = open(args.netlist).read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (args.netlist, error))
        cells = read_cells(text, args.netlist)
        if args.bypass:
            text = bypass(text, cells, args.bypass)
            if args.copy:
                with open(args.copy, "w") as handle:
                    handle.write(text)
            cells = read_cells(text, args.netlist)
        source = clock_sources(cells)

        units = {}
        strays = []
        for name, (master, pins) in cells.items():
            if not FLOP.match(master):
                continue
            if "CLK" not in pins:
                raise Failure("flop %s (%s) has no CLK pin" % (name, master))
            root, gate = source(pins["CLK"])
            if root not in CLOCKS:
                strays.append("%s from %s" % (name, root))
            count = units.setdefault(unit_of(name), [0, 0])
            count[0] += 1
            count[1] += gate is not None
        if not units:
            raise Failure("%s holds no flip-flops" % args.netlist)

        memory_pins = []
        for name, (master, pins) in cells.items():
            if master == MACRO:
                memory_pins += [(name, pin, pins.get(pin)) for pin in MACRO_CLOCKS]
            elif LATCH.match(master):
                memory_pins.append((name, "GATE_N", pins.get("GATE_N")))
        memory_free = [name for name, pin, net in memory_pins if net is None or source(net)[1] is None]
    except (Failure, KeyError) as error:
        print("check_gating: cannot check: %s" % error)
        return 2

    misses = []
    print("%-24s %7s %7s %7s" % ("unit", "flops", "gated", "share"))
    for unit in sorted(units, key=lambda u: (re.sub(r"\d+", "", u), int((re.findall(r"\d+", u) or [0])[0]))):
        total, gated = units[unit]
        share = gated / total
        free = unit in FREE_UNITS or unit == "(top)"
        note = "free" if free else ("" if share >= FLOOR else "MISS")
        if note == "MISS":
            misses.append(unit)
        print("%-24s %7d %7d %6.1f%%  %s" % (unit, total, gated, 100 * share, note))
    total = sum(u[0] for u in units.values())
    gated = sum(u[1] for u in units.values())
    print("%-24s %7d %7d %6.1f%%" % ("all", total, gated, 100 * gated / total))
    print("%-24s %7d %7d   SRAM clock pins and read latches" % ("memories", len(memory_pins),
                                                                  len(memory_pins) - len(memory_free)))
    if memory_free:
        misses.append("memories")
    for stray in strays[:5]:
        print("clock not traced to a port: %s" % stray)

    if gated / total < OVERALL:
        misses.append("overall")
    if misses or strays:
        print("check_gating: FAIL, %.1f%% of %d flops gated, misses (floor %.0f%%): %s%s"
              % (100 * gated / total, total, 100 * FLOOR, " ".join(misses) or "none",
                 ", %d flops on untraced clocks" % len(strays) if strays else ""))
        return 1
    print("check_gating: pass, %.1f%% of %d flops gated (floors %.0f%% overall, %.0f%% a gated unit), "
          "%d SRAM clock pins and latches gated" % (100 * gated / total, total, 100 * OVERALL, 100 * FLOOR,
                                                      len(memory_pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
