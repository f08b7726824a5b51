#!/usr/bin/env python3
"""Scan shift through every chain of the placed netlist."""
import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
EXTRA_BITS = 100
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_")
TB_NAME = "scan_shift_tb"


class Failure(Exception):
    pass


# Netlist

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure("%s holds no module" % path)
    body = module.group(3)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))

    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        cells[name] = (master, connections)
    if not ports or not cells:
        raise Failure("%s: no ports or no cells" % path)
    return module.group(1), ports, cells


def net_loads(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def trace_chains(cells):
    loads = net_loads(cells)
    chains = []
    for index in range(CHAINS):
        start = "scan_in[%d]" % index
        target = "scan_out[%d]" % index
        members = []
        parity = 0
        net = start
        while True:
            scan_pins, ends, seen = [], [], set()
            queue = [(net, parity)]
            while queue:
                current, inverted = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current.startswith("scan_out["):
                    ends.append((current, inverted))
                for cell, pin in loads.get(current, []):
                    master, pins = cells[cell]
                    if pin == "SCD":
                        scan_pins.append((cell, inverted))
                    elif REPEATER.match(master):
                        if "X" in pins:
                            queue.append((pins["X"], inverted))
                        elif "Y" in pins:
                            queue.append((pins["Y"], inverted ^ 1))
            if len(scan_pins) + len(ends) != 1:
                raise Failure("chain %d: net %s after %d flops reaches %d scan inputs and %s"
                              % (index, net, len(members), len(scan_pins),
                                 ", ".join(e for e, _ in ends) or "no scan output"))
            if ends:
                if ends[0][0] != target:
                    raise Failure("chain %d ends on %s" % (index, ends[0][0]))
                parity = ends[0][1]
                break
            cell, parity = scan_pins[0]
            if len(members) > len(cells):
                raise Failure("chain %d loops at %s" % (index, cell))
            members.append(cell)
            net = cells[cell][1].get("Q")
            if not net:
                raise Failure("chain %d: %s has no Q net" % (index, cell))
        chains.append((members, parity))
    return chains


def break_chain(path, out, cells, chains, mode):
    """copy of the netlist with chain 3 broken at its 100th flop"""
    members = chains[3][0]
    first, second = members[99], members[100]
    first_scd = cells[first][1]["SCD"]
    second_scd = cells[second][1]["SCD"]
    text = open(path).read()

    def rewire(text, cell, old, new):
        start = text.index(" %s " % cell if cell.startswith("\\") else " %s (" % cell)
        end = text.index(");", start)
        block = text[start:end]
        changed = re.sub(r"\.SCD\(\s*%s\s*\)" % re.escape(old), lambda _: ".SCD(%s )" % new, block)
        if changed == block:
            raise Failure("cannot rewire SCD of %s" % cell)
        return text[:start] + changed + text[end:]

    if mode == "swap":
        text = rewire(text, first, first_scd, "__second__")
        text = rewire(text, second, second_scd, first_scd)
        text = text.replace("__second__", second_scd)
    else:
        text = rewire(text, second, second_scd, "1'b0")
    with open(out, "w") as handle:
        handle.write(text)
    print("chain 3 broken (%s) at %s and %s" % (mode, first, second))


# Testbench

def write_bench(folder, top, ports, chains, seed):
    lengths = [len(members) for members, _ in chains]
    bits = max(lengths) + EXTRA_BITS
    generator = random.Random(seed)
    patterns = ["%d'h%x" % (bits, generator.getrandbits(bits)) for _ in range(CHAINS)]

    fixed = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_sample_n": "1'b1", "rst_fabric_n": "1'b1",
             "clk_sample": "clk", "clk_fabric": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, width, name in ports:
        if name in fixed:
            connections.append("    .%s(%s)" % (name, fixed[name]))
        elif direction == "input":
            connections.append("    .%s('0)" % name)
        else:
            connections.append("    .%s()" % name)

    lines = [
        "`timescale 1ns/1ps",
        "module %s;" % TB_NAME,
        "",
        "  localparam int BITS = %d;" % bits,
        "  localparam int LENGTH [%d] = '{%s};" % (CHAINS, ", ".join(map(str, lengths))),
        "  localparam bit INVERTED [%d] = '{%s};" % (CHAINS, ", ".join(str(p) for _, p in chains)),
        "  localparam bit [BITS-1:0] PATTERN [%d] = '{" % CHAINS,
        ",\n".join("    " + p for p in patterns),
        "  };",
        "",
        "  logic clk = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (CHAINS - 1),
        "  wire [%d:0] scan_out;" % (CHAINS - 1),
        "  int mismatches [%d];" % CHAINS,
        "",
        "  // both clocks at the 40 ns shift rate, in phase",
        "  always #20 clk = ~clk;",
        "",
        "  %s dut (" % top,
        ",\n".join(connections),
        "  );",
        "",
        "  // input n goes in before rising edge n and comes out LENGTH edges later",
        "  initial begin",
        "    for (int chain = 0; chain < %d; chain++) mismatches[chain] = 0;" % CHAINS,
        "    for (int n = 0; n < BITS + %d; n++) begin" % max(lengths),
        "      for (int chain = 0; chain < %d; chain++) begin" % CHAINS,
        "        if (n >= LENGTH[chain] && n - LENGTH[chain] < BITS) begin",
        "          if (scan_out[chain] !== (PATTERN[chain][n - LENGTH[chain]] ^ INVERTED[chain]))",
        "            mismatches[chain]++;",
        "        end",
        "        scan_in[chain] = n < BITS ? PATTERN[chain][n] : 1'b0;",
        "      end",
        "      @(negedge clk);",
        "    end",
        "",
        "    for (int chain = 0; chain < %d; chain++) begin" % CHAINS,
        "      $display(\"chain %2d length %4d bits %4d mismatches %4d\", chain, LENGTH[chain], BITS,"
        " mismatches[chain]);",
        "      if (mismatches[chain] != 0) $error(\"chain %0d gives the pattern back wrong\", chain);",
        "    end",
        "    $display(\"scan shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(folder, TB_NAME + ".sv"), "w") as handle:
        handle.write("\n".join(lines))


# Steps

def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    if args.def_file:
        netlist = os.path.join(args.out, "netlist.v")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
                os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                             "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
        if not os.path.isfile(args.def_file):
            raise Failure("cannot read %s" % args.def_file)
        environment = dict(os.environ, NETLIST_LEFS=" ".join(lefs), NETLIST_DEF=args.def_file,
                           NETLIST_OUT=netlist)
        if os.path.exists(netlist):
            os.remove(netlist)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
        tool = os.environ.get("OPENROAD_EXE", "openroad")
        result = subprocess.run([tool, "-no_init", "-exit", script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist):
            print(result.stdout[-2000:])
            raise Failure("no netlist written from %s" % args.def_file)

    top, ports, cells = read_netlist(netlist)
    chains = trace_chains(cells)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, (members, parity) in enumerate(chains):
            handle.write("%2d %5d %s %s ... %s\n" % (index, len(members), "inverted" if parity else "straight",
                                                     members[0], members[-1]))
    print("chains: %s" % " ".join(str(len(m)) for m, _ in chains))

    if args.broken:
        broken = os.path.join(args.out, "netlist_broken.v")
        break_chain(netlist, broken, cells, chains, args.broken)
        netlist = broken

    write_bench(args.out, top, ports, chains, args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("%s\n%s\n%s\n" % (os.path.abspath(netlist), os.path.abspath(args.sram_model),
                                       os.path.abspath(os.path.join(args.out, TB_NAME + ".sv"))))
    return 0


def verdict(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (args.log, error))
    results = re.findall(r"^chain\s+(\d+) length\s+(\d+) bits\s+(\d+) mismatches\s+(\d+)", text, re.M)
    if len(results) != CHAINS or "scan shift done" not in text:
        raise Failure("the simulation ended early (%d of %d chains reported, exit %d)"
                      % (len(results), CHAINS, args.status))
    wrong = [int(c) for c, _, _, m in results if int(m)]
    lengths = "/".join(sorted({l for _, l, _, _ in results}, key=int))
    if wrong or args.status:
        print("scan_shift: FAIL, chains %s give the pattern back wrong (simulator exit %d, lengths %s)"
              % (" ".join(map(str, wrong)) or "none", args.status, lengths))
        return 1
    print("scan_shift: pass, %d chains (lengths %s) give %s random bits back at their length"
          % (CHAINS, lengths, results[0][2]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    setup = steps.add_parser("prepare", help="netlist, chain lengths and testbench")
    source = setup.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed DEF with the chains stitched")
    source.add_argument("--netlist", help="Verilog netlist with the chains stitched")
    setup.add_argument("--out", required=True, help="work folder")
    setup.add_argument("--sram-model", default="tb/sram_model.sv")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--broken", choices=("swap", "cut"), help="simulate a copy with chain 3 broken")
    judge = steps.add_parser("verdict", help="judge the simulation log")
    judge.add_argument("log")
    judge.add_argument("--status", type=int, default=0, help="the simulator's exit code")
    args = parser.parse_args()

    try:
        return prepare(args) if args.step == "prepare" else verdict(args)
    except (Failure, ValueError, KeyError, IndexError) as error:
        print("scan_shift: cannot check: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
