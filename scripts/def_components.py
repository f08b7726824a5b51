"""Instances of a DEF's COMPONENTS section or of a flat netlist, for the kit checks."""

import re


class DefError(Exception):
    pass


COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?"
)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def read_components(path):
    """Dict of instance name to (master, status, x, y, orientation)."""
    text = read_text(path)

    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS")
    if not header or end < 0:
        raise DefError(f"cannot read {path}: no COMPONENTS section")

    components = {}
    for entry in text[header.end():end].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise DefError(f"{path}: unparsed component '{entry[:80]}'")
        name, master, status, x, y, orient = match.groups()
        if status is None:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        components[name] = (master, status, int(x), int(y), orient)

    if len(components) != int(header.group(1)):
        raise DefError(f"{path}: {len(components)} components read, header says {header.group(1)}")
    return components


def read_names(path):
    """Lines of a list file, such as the kit's banned cells."""
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise DefError(f"{path} lists nothing")
    return names


INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_netlist_cells(path):
    """Dict of instance name to master, from a flat gate-level Verilog netlist."""
    text = read_text(path)
    if not re.search(r"^\s*module\s", text, re.M) or "endmodule" not in text:
        raise DefError(f"cannot read {path}: no module")
    cells = {name: master for master, name in INSTANCE.findall(text)}
    if not cells:
        raise DefError(f"{path}: no cell instances")
    return cells
