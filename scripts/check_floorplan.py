#!/usr/bin/env python3
"""Holds the floorplan and the placed design of bullace_acq to their targets."""
import argparse
import glob
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UTILIZATION = "50 67"
ASPECT = (1.49, 1.51)
MAX_DIE_AREA = 7.0e6
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8
MIN_ROW = 14.0
DEF_ORIENT = {"R0": "N", "MX": "FS"}
PIN_SIDES = [
    (("fe_*", "clk_sample", "rst_sample_n"), "west"),
    (("nb_*", "res_*"), "east"),
    (("h*", "clk_fabric", "rst_fabric_n"), "north"),
    (("scan_*",), "south"),
]
PIN_LAYERS = {"met2", "met3"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|inv|clkinv)")


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print("%s  %s" % ("ok  " if ok else "MISS", text))
        if not ok:
            self.misses += 1


def match(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def sram_rows(settings):
    """rows from the south as dicts, from FLOORPLAN_SRAM_ROWS"""
    rows = []
    for word in settings.get("FLOORPLAN_SRAM_ROWS", "").split():
        fields = word.split(":")
        if len(fields) != 4 or fields[1] not in DEF_ORIENT or fields[2] not in ("centre", "west", "east"):
            raise Failure("cannot read SRAM row '%s' of FLOORPLAN_SRAM_ROWS" % word)
        rows.append({"name": fields[0], "orient": DEF_ORIENT[fields[1]], "place": fields[2],
                     "lanes": [int(lane) for lane in fields[3].split(",")]})
    if not rows:
        raise Failure("FLOORPLAN_SRAM_ROWS is not set")
    return rows


def channel_names(rows):
    return ["south"] + ["c%d" % index for index in range(1, len(rows))] + ["north"]


def read_channel(rows, index):
    """the channel that a row's read edge faces: above in N, below in FS"""
    return channel_names(rows)[index + (1 if rows[index]["orient"] == "N" else 0)]


def named_channel(name, rows):
    """channel of a cell that synthesis named after its unit, else None.
    Broadcast copy j feeds the lanes of SRAM row j."""
    found = re.match(r"g_lane\[(\d+)\]\.", name)
    if found:
        lane = int(found.group(1))
        for index, row in enumerate(rows):
            if lane in row["lanes"]:
                return read_channel(rows, index)
        return "c1"
    found = re.match(r"g_row\[(\d+)\]\.", name)
    if found:
        return read_channel(rows, min(int(found.group(1)), len(rows) - 1))
    if re.match(r"u_[a-z_]+[.\[]", name):
        return "c1"
    return None


def is_sync_first_stage(name):
    return re.search(r"(^|\.)stage1(\[\d+\])*(\$|$)", name) is not None


# Views

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise Failure("no cells in %s" % ", ".join(paths))
    return masters


def read_settings(folder):
    settings = {}
    files = sorted(glob.glob(os.path.join(folder, "*.mk")) +
                   glob.glob(os.path.join(folder, "settings", "*.mk")))
    if not files:
        raise Failure("no settings in %s" % folder)
    for path in files:
        for line in open(path):
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def entries(text, section):
    """(name, rest) of each '- name rest ;' in a DEF section"""
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    for entry in (found.group(1).split(";") if found else []):
        item = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if item:
            yield item.groups()


def read_def(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure("%s is not a DEF with units and a die area" % path)
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "insts": {}, "pins": {},
              "nets": {}, "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        x, y = int(x) / scale, int(y) / scale
        width = max(int(nx) * int(sx), 1) / scale
        height = max(int(ny) * int(sy), 1) / scale
        design["rows"].append((x, y, x + width, y + height))
    if not design["rows"]:
        raise Failure("%s has no rows" % path)

    if not re.search(r"^COMPONENTS\s", text, re.M):
        raise Failure("%s has no components" % path)
    for name, rest in entries(text, "COMPONENTS"):
        master, rest = (rest.split(None, 1) + [""])[:2]
        if master not in masters:
            raise Failure("%s: no LEF for %s (%s)" % (path, master, name))
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        inst = {"master": master, "placed": bool(place)}
        if place:
            inst["x"] = int(place.group(2)) / scale
            inst["y"] = int(place.group(3)) / scale
            inst["orient"] = place.group(4)
        design["insts"][plain(name)] = inst

    for name, rest in entries(text, "PINS"):
        pin = {"layers": set(re.findall(r"LAYER\s+(\S+)", rest))}
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            pin["x"] = int(place.group(2)) / scale
            pin["y"] = int(place.group(3)) / scale
        design["pins"][name] = pin

    for name, rest in entries(text, "NETS"):
        head = rest.split("+", 1)
        terms = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", head[1])) if len(head) > 1 else set()
        design["nets"][name] = {"terms": terms, "layers": layers}
    return design


# Geometry

def core_box(design):
    """the die less the core margin, since rows under blockages are removed"""
    x0, y0, x1, y1 = design["die"]
    margin_x, margin_y = design["margin"]
    return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)


def cell_box(inst, masters):
    width, height = masters[inst["master"]]["size"]
    if inst["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def clip_area(box, clip):
    width = min(box[2], clip[2]) - max(box[0], clip[0])
    height = min(box[3], clip[3]) - max(box[1], clip[1])
    return max(width, 0.0) * max(height, 0.0)


def macros_of(design):
    macros = {}
    for name, inst in design["insts"].items():
        found = re.match(r"g_lane\[(\d+)\]\.", name)
        if inst["master"] == MACRO and found:
            macros[int(found.group(1))] = inst
    return macros


def cell_channels(design, masters, rows):
    """Channel of every standard cell. Logic cells carry no unit name, so
    each joins the nearest named cell in its fan-out, else in its fan-in."""
    driver, inputs, outputs = {}, {}, {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            if inst not in design["insts"]:
                continue
            direction = masters[design["insts"][inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[name] = inst
                outputs.setdefault(inst, []).append(name)
            elif direction == "INPUT":
                inputs.setdefault(inst, []).append(name)
    cells = {name for name, _ in standard_cells(design, masters, with_taps=True)}
    channel = {}
    for name in cells:
        found = named_channel(name, rows)
        if found:
            channel[name] = found
    queue = list(channel)
    for inst in queue:
        for net in inputs.get(inst, []):
            source = driver.get(net)
            if source in cells and source not in channel:
                channel[source] = channel[inst]
                queue.append(source)
    queue = list(channel)
    for inst in queue:
        for net in outputs.get(inst, []):
            for sink, _ in design["nets"][net]["terms"]:
                if sink in cells and sink not in channel:
                    channel[sink] = channel[inst]
                    queue.append(sink)
    return {name: channel.get(name, "c1") for name in cells}


def halo_boxes(design, masters, halo):
    boxes = []
    for inst in macros_of(design).values():
        x0, y0, x1, y1 = cell_box(inst, masters)
        boxes.append((x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))
    return boxes


def standard_cells(design, masters, with_taps=False):
    for name, inst in design["insts"].items():
        kind = masters[inst["master"]]["class"]
        if not kind.startswith("CORE"):
            continue
        if not with_taps and ("WELLTAP" in kind or "SPACER" in kind):
            continue
        yield name, inst


# Checks

def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(ASPECT[0] <= width / height <= ASPECT[1],
                 "die %.2f x %.2f um, aspect %.4f (%.2f to %.2f)" % (width, height, width / height, *ASPECT))
    report.check(width * height < MAX_DIE_AREA,
                 "die area %.3f mm2 (under %.1f)" % (width * height / 1e6, MAX_DIE_AREA / 1e6))


def check_macros(report, design, masters, halo, rows):
    macros = macros_of(design)
    lanes = sorted(lane for row in rows for lane in row["lanes"])
    report.check(sorted(macros) == lanes, "%d SRAMs, one under each g_lane[k] in a row (found %s)"
                 % (len(lanes), sorted(macros)))
    if sorted(macros) != lanes:
        return None
    unplaced = [lane for lane in lanes if not macros[lane]["placed"]]
    report.check(not unplaced, "every SRAM placed (unplaced: lanes %s)"
                 % (" ".join(map(str, unplaced)) or "none"))
    if unplaced:
        return None
    core = core_box(design)
    spans = []
    for row in rows:
        name = row["name"]
        boxes = [cell_box(macros[lane], masters) for lane in row["lanes"]]
        orients = [macros[lane]["orient"] for lane in row["lanes"]]
        report.check(all(o == row["orient"] for o in orients),
                     "row %s orientation %s (%s)" % (name, row["orient"], " ".join(orients)))
        report.check(len({round(b[1], 3) for b in boxes}) == 1,
                     "row %s lanes %s level" % (name, ",".join(map(str, row["lanes"]))))
        gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        report.check(all(abs(g - 2 * halo[0]) < 0.01 for g in gaps),
                     "row %s west to east by lane, gaps %s um" % (name, " ".join("%.2f" % g for g in gaps) or "none"))
        top = boxes[0][3]
        offset = (top - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
        report.check(abs(offset - round(offset)) * TOP_EDGE_GRID < 0.05,
                     "row %s top edge %.2f um is %.1f above a multiple of %.1f"
                     % (name, top, TOP_EDGE_OFFSET, TOP_EDGE_GRID))
        inside = all(b[0] >= core[0] - 1e-6 and b[2] <= core[2] + 1e-6 for b in boxes)
        west = boxes[0][0] - halo[0] - core[0]
        east = core[2] - boxes[-1][2] - halo[0]
        report.check(inside and all(side <= 1e-6 or side >= MIN_ROW for side in (west, east)),
                     "row %s inside the core, side rows %.2f and %.2f um (flush or %.0f um and more)"
                     % (name, max(west, 0), max(east, 0), MIN_ROW))
        if row["place"] == "east":
            report.check(core[2] - boxes[-1][2] < 0.5, "row %s at the east edge of the core" % name)
        elif row["place"] == "west":
            report.check(boxes[0][0] - core[0] < 0.5, "row %s at the west edge of the core" % name)
        spans.append((boxes[0][1], boxes[0][3], boxes[0][0], boxes[-1][2]))
    ordered = all(spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
    report.check(ordered, "rows %s from the south" % ", ".join(row["name"] for row in rows))
    return spans


def channels_of(design, spans, halo, rows):
    core = core_box(design)
    edges = [core[1]]
    for bottom, top, _, _ in spans:
        edges += [bottom - halo[1], top + halo[1]]
    edges.append(core[3])
    return {name: (edges[2 * index], edges[2 * index + 1])
            for index, name in enumerate(channel_names(rows))}


def band_free_area(design, spans, halo):
    """placeable area beside the SRAMs in their bands, strips under 14 um left out"""
    core = core_box(design)
    area = 0.0
    for bottom, top, west, east in spans:
        strips = [west - halo[0] - core[0], core[2] - east - halo[0]]
        width = sum(strip for strip in strips if strip >= MIN_ROW)
        area += width * (top - bottom + 2 * halo[1])
    return area


def check_utilization(report, design, masters, settings, halo, rows, spans):
    core = core_box(design)
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    blocked = sum(clip_area(box, core) for box in halo_boxes(design, masters, halo))
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    area = dict.fromkeys(channel_names(rows), 0.0)
    channel = cell_channels(design, masters, rows)
    for name, inst in standard_cells(design, masters):
        width, height = masters[inst["master"]]["size"]
        area[channel[name]] += width * height
    total = sum(area.values())
    report.check(abs(100.0 * total / free - target) <= UTILIZATION_TOLERANCE,
                 "starting utilization %.2f%% (%.0f um2 of cells over %.0f um2 free, target %.0f +/- %.1f)"
                 % (100.0 * total / free, total, free, target, UTILIZATION_TOLERANCE))
    if spans is None:
        return

    # C1 also holds the free parts of the row bands beside the SRAMs. An
    # edge channel that no row reads into carries wires only.
    read_into = {read_channel(rows, index) for index in range(len(rows))}
    for name, (bottom, top) in channels_of(design, spans, halo, rows).items():
        room = (top - bottom) * (core[2] - core[0])
        if name in ("south", "north") and name not in read_into:
            report.check(area[name] == 0.0, "channel %-5s %.2f um high, wires only (%.0f um2 of cells)"
                         % (name, top - bottom, area[name]))
            continue
        if name == "c1":
            room += band_free_area(design, spans, halo)
        share = 100.0 * area[name] / room
        low, high = (float(v) for v in settings.get("FLOORPLAN_CHANNEL_UTILIZATION",
                                                     CHANNEL_UTILIZATION).split())
        report.check(low <= share <= high,
                     "channel %-5s %.2f um high, contents at %.1f%% (%.0f to %.0f)"
                     % (name, top - bottom, share, low, high))


def check_keepouts(report, design, masters, halo):
    boxes = halo_boxes(design, masters, halo)
    inside = []
    for name, inst in standard_cells(design, masters, with_taps=True):
        if not inst["placed"]:
            continue
        box = cell_box(inst, masters)
        if any(overlap(box, keepout) for keepout in boxes):
            inside.append(name)
    report.check(not inside, "no standard cell in a halo or gap (%d found%s)"
                 % (len(inside), ", e.g. " + ", ".join(inside[:3]) if inside else ""))


def check_pins(report, design, spans, halo, rows):
    x0, y0, x1, y1 = design["die"]
    channels = channels_of(design, spans, halo, rows) if spans else None
    north_end = x0 + (x1 - x0) / 4
    misses = {}
    for name, pin in design["pins"].items():
        if match(name, ["VPWR", "VGND"]):
            continue
        side = next((s for patterns, s in PIN_SIDES if match(name, patterns)), None)
        if side is None or "x" not in pin:
            misses[name] = "not placed" if side else "no side given"
            continue
        x, y = pin["x"], pin["y"]
        where = {"west": abs(x - x0) < 1.0, "east": abs(x - x1) < 1.0,
                 "north": abs(y - y1) < 1.0, "south": abs(y - y0) < 1.0}[side]
        if where and channels and side in ("west", "east"):
            where = channels["c1"][0] <= y <= channels["c1"][1]
        if where and side == "north":
            where = x <= north_end
        if not where:
            misses[name] = "at (%.2f, %.2f), not on the %s side" % (x, y, side)
        elif not pin["layers"] <= PIN_LAYERS:
            misses[name] = "on %s" % " ".join(sorted(pin["layers"]))
    report.check(not misses, "%d pins on their sides (west and east level with C1, north at the "
                 "west quarter, south), on met2 or met3%s" % (len(design["pins"]), "".join(
                     "\n      %s %s" % item for item in sorted(misses.items())[:10])))


def check_layers(report, design, settings, flow):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top == "met4", "MAX_ROUTING_LAYER is met4 (%s)" % (top or "unset"))
    hooks = " ".join(open(p).read() for p in glob.glob(os.path.join(flow, "route", "*.tcl")))
    layers = re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", hooks)
    report.check(all(l.endswith("met4") for l in layers),
                 "signal layers in the router's hooks end at met4 (%s)" % (" ".join(layers) or "none set"))
    high = [name for name, net in design["nets"].items() if "met5" in net["layers"]]
    high += [name for name, pin in design["pins"].items()
             if "met5" in pin["layers"] and name not in ("VPWR", "VGND")]
    report.check(not high, "no signal wire or pin on met5 (%d found)" % len(high))


def check_scan(report, design, masters):
    pins_of = {}
    driver = {}
    for name, net in design["nets"].items():
        for term in net["terms"]:
            pins_of.setdefault(term[0], {})[term[1]] = name
            owner = design["insts"].get(term[0])
            if term[0] == "PIN":
                if term[1] in design["pins"] and not term[1].startswith("scan_out"):
                    driver[name] = ("PIN", term[1])
            elif owner and masters[owner["master"]]["pins"].get(term[1]) == "OUTPUT":
                driver[name] = term
    flops = {n for n, i in design["insts"].items() if "SCD" in masters[i["master"]]["pins"]}

    def follow(net_name, seen):
        """SCD pins and scan outputs reached from a net through buffers"""
        found = []
        for inst, pin in design["nets"][net_name]["terms"]:
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif inst in flops and pin == "SCD":
                found.append((inst, pin))
            elif inst in design["insts"] and BUFFER.search(design["insts"][inst]["master"]):
                out = pins_of.get(inst, {}).get("X") or pins_of.get(inst, {}).get("Y")
                if out and out not in seen and pin in ("A",):
                    seen.add(out)
                    found += follow(out, seen)
        return found

    def clock_port(inst):
        net = pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            net = pins_of[owner].get("CLK") or pins_of[owner].get("A")
        return None

    chains = {}
    for index in range(16):
        net = pins_of.get("PIN", {}).get("scan_in[%d]" % index)
        members = []
        problem = "no net on scan_in[%d]" % index if net is None else None
        while net is not None and problem is None:
            reached = follow(net, {net})
            if len(reached) != 1:
                problem = "net %s reaches %d scan inputs" % (net, len(reached))
                break
            inst, pin = reached[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    problem = "ends on %s" % pin
                break
            if inst in members or len(members) > len(flops):
                problem = "loops at %s" % inst
                break
            members.append(inst)
            net = pins_of[inst].get("Q")
            if net is None:
                problem = "%s has no Q net" % inst
        chains[index] = (members, problem)
    broken = ["%d: %s" % (i, p) for i, (m, p) in chains.items() if p]
    report.check(not broken, "16 chains from scan_in[i] to scan_out[i]%s"
                 % "".join("\n      chain " + b for b in broken[:8]))
    if broken:
        return

    stitched = [inst for members, _ in chains.values() for inst in members]
    report.check(len(stitched) == len(set(stitched)) == len(flops),
                 "every scan flop on one chain (%d of %d)" % (len(set(stitched)), len(flops)))
    lengths = [len(chains[i][0]) for i in range(15)]
    report.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                 "chains 0-14 balanced, %d to %d flops" % (min(lengths), max(lengths)))
    domains = {}
    for index, (members, _) in chains.items():
        domains[index] = {clock_port(inst) for inst in members}
    wrong = [i for i in range(15) if domains[i] != {"clk_sample"}]
    report.check(not wrong, "chains 0-14 on clk_sample alone%s"
                 % "".join(" (chain %d: %s)" % (i, sorted(map(str, domains[i]))) for i in wrong[:4]))
    report.check(domains[15] == {"clk_fabric"}, "chain 15 on clk_fabric alone, %d flops (%s)"
                 % (len(chains[15][0]), " ".join(sorted(map(str, domains[15])))))
    ends = [chains[i][0][-1] for i in range(16) if is_sync_first_stage(chains[i][0][-1])]
    report.check(not ends, "no chain ends on a synchronizer first stage%s" % "".join(" " + e for e in ends))
    enable = pins_of.get("PIN", {}).get("scan_en")
    reached = set()
    queue = [enable] if enable else []
    while queue:
        net = queue.pop()
        for inst, pin in design["nets"][net]["terms"]:
            if inst in flops and pin == "SCE":
                reached.add(inst)
            elif inst in design["insts"] and BUFFER.search(design["insts"][inst]["master"]):
                out = pins_of.get(inst, {}).get("X") or pins_of.get(inst, {}).get("Y")
                if out and pin == "A":
                    queue.append(out)
    report.check(len(reached) == len(flops), "SCE of %d of %d scan flops on scan_en through buffers"
                 % (len(reached), len(flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement, with the scan chains")
    parser.add_argument("--settings", action="append",
                        help="folder of the flow's settings, later folders overriding (default: flow)")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's and the SRAM's)")
    args = parser.parse_args()

    try:
        lefs = args.lef or [
            os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
            os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "sky130A/libs.ref/sky130_sram_macros/lef/%s.lef" % MACRO)]
        for path in lefs:
            if not os.path.isfile(path):
                raise Failure("cannot read %s" % path)
        masters = read_lefs(lefs)
        folders = args.settings or ["flow"]
        settings = {}
        for folder in folders:
            settings.update(read_settings(folder))
        for name in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_HALO", "FLOORPLAN_CORE_MARGIN"):
            if name not in settings:
                raise Failure("%s is not set in %s" % (name, " ".join(folders)))
        halo = tuple(float(v) for v in settings["FLOORPLAN_HALO"].split())
        rows = sram_rows(settings)
        margin = tuple(float(v) for v in settings["FLOORPLAN_CORE_MARGIN"].split())
        floorplan = read_def(args.floorplan, masters)
        placed = read_def(args.placed, masters)
        floorplan["margin"] = placed["margin"] = margin
    except (Failure, ValueError) as error:
        print("check_floorplan: %s" % error)
        return 2

    report = Report()
    print("Floorplan %s" % args.floorplan)
    check_outline(report, floorplan)
    spans = check_macros(report, floorplan, masters, halo, rows)
    check_utilization(report, floorplan, masters, settings, halo, rows, spans)
    print("Placed %s" % args.placed)
    placed_spans = check_macros(report, placed, masters, halo, rows)
    report.check(floorplan["die"] == placed["die"], "same die as the floorplan")
    check_keepouts(report, placed, masters, halo)
    check_pins(report, placed, placed_spans, halo, rows)
    check_layers(report, placed, settings, folders[0])
    check_scan(report, placed, masters)
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
