#!/usr/bin/env python3
"""Write the updated sky130hd kit into a build folder: banned cells, the flow's platform and the extraction rules."""

import argparse
import os
import pathlib
import re
import shutil
import sys

PREFIX = "sky130_fd_sc_hd__"

# Banned families, every drive found in the Liberty, and single cells by name
BANNED_FAMILIES = ("mux4", "a2111oi", "o2111ai")
BANNED_CELLS = ("clkbuf_1", "clkinv_1")

SCALED_LAYERS = ("met1", "met2", "met3")

# OpenRCX numbers the routing layers from li1, so met1 to met3 are 2 to 4
RCX_METALS = {"met1": 2, "met2": 3, "met3": 4}

# Extraction rules of sign-off's corners, by the rule file's suffix
RULE_SETS = ("min", "nom", "max")


class KitError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def liberty_cells(lib_dir):
    libs = sorted(pathlib.Path(lib_dir).glob("*.lib"))
    if not libs:
        raise KitError(f"no Liberty files in {lib_dir}")
    cells = set()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)
    for lib in libs:
        found = pattern.findall(read_text(lib))
        if not found:
            raise KitError(f"no cells in {lib}")
        cells.update(found)
    return cells, libs


def banned_cells(cells):
    banned = set()
    for family in BANNED_FAMILIES:
        drives = {c for c in cells if re.fullmatch(re.escape(PREFIX + family) + r"_\d+", c)}
        if not drives:
            raise KitError(f"no drive of {family} in the Liberty")
        banned |= drives
    for name in BANNED_CELLS:
        if PREFIX + name not in cells:
            raise KitError(f"{name} is not in the Liberty")
        banned.add(PREFIX + name)
    return sorted(banned)


def scale_set_rc(text, scale):
    scaled = set()

    def rewrite(match):
        layer, value = match.group(1), float(match.group(3))
        if layer not in SCALED_LAYERS:
            return match.group(0)
        scaled.add(layer)
        return f"{match.group(0)[:match.start(3) - match.start(0)]}{value * scale:.6e}{match.group(4)}"

    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)(.*?-capacitance\s+)(\S+)(.*)")
    out = pattern.sub(rewrite, text)
    missing = set(SCALED_LAYERS) - scaled
    if missing:
        raise KitError("setRC.tcl has no capacitance for " + ", ".join(sorted(missing)))
    return out


def scale_rules(text, scale, path):
    """Scale the coupling and fringe columns of every table of met1 to met3.

    Tables of a metal start at a line 'Metal N KIND ...'; RESOVER tables hold
    resistance only and stay as they are."""
    metals = set(RCX_METALS.values())
    out, in_table, current, scaled, seen = [], False, None, 0, set()
    for line in text.splitlines(keepends=True):
        head = re.match(r"Metal (\d+) (\S+)", line)
        if head:
            current = (int(head.group(1)), head.group(2))
            in_table = False
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and current and current[0] in metals and current[1] != "RESOVER":
            fields = line.split()
            if len(fields) != 4:
                raise KitError(f"{path}: unexpected table line '{line.strip()}'")
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}\n"
            scaled += 1
            seen.add(current[0])
        out.append(line)
    if seen != metals:
        raise KitError(f"{path}: no capacitance tables for metals {sorted(metals - seen)}")
    return "".join(out), scaled


def write_platform(platform, out, banned, scale):
    if not (platform / "config.mk").is_file():
        raise KitError(f"{platform} is not a platform folder (no config.mk)")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Folders are linked and small files copied, so the flow reads the kit in place
    for entry in sorted(platform.iterdir()):
        if entry.name in ("setRC.tcl", "rcx_patterns.rules", "config.mk"):
            continue
        if entry.is_dir():
            os.symlink(entry.resolve(), out / entry.name)
        else:
            shutil.copyfile(entry.resolve(), out / entry.name)

    (out / "setRC.tcl").write_text(scale_set_rc(read_text(platform / "setRC.tcl"), scale))
    rules, count = scale_rules(read_text(platform / "rcx_patterns.rules"), scale, platform / "rcx_patterns.rules")
    (out / "rcx_patterns.rules").write_text(rules)

    config = read_text(platform / "config.mk")
    config += "\n# Cells banned by the kit update\nexport DONT_USE_CELLS += " + " ".join(banned) + "\n"
    (out / "config.mk").write_text(config)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on met1 to met3 capacitance")
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--lib-dir", type=pathlib.Path, required=True)
    parser.add_argument("--rules-dir", type=pathlib.Path, required=True,
                        help="folder of the kit's rules.openrcx.sky130A.*.calibre")
    args = parser.parse_args()

    try:
        cells, libs = liberty_cells(args.lib_dir)
        banned = banned_cells(cells)
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "dont_use.txt").unlink(missing_ok=True)
        platform_lines = write_platform(args.platform, args.out / "platform", banned, args.scale)

        rule_dir = args.out / "rcx"
        rule_dir.mkdir(exist_ok=True)
        for name in RULE_SETS:
            source = args.rules_dir / f"rules.openrcx.sky130A.{name}.calibre"
            rules, count = scale_rules(read_text(source), args.scale, source)
            (rule_dir / source.name).write_text(rules)
            print(f"{source.name}: {count} table lines of met1 to met3 scaled by {args.scale}")

        # The list is written last, because make takes it as the sign of a whole kit
        (args.out / "dont_use.txt").write_text("\n".join(banned) + "\n")
    except KitError as error:
        print(f"kit_update: {error}")
        return 2

    print(f"{len(banned)} cells banned, found in {len(libs)} Liberty files: " + " ".join(c[len(PREFIX):] for c in banned))
    print(f"platform in {args.out / 'platform'}: setRC.tcl and rcx_patterns.rules ({platform_lines} lines) scaled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
