#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")


def write_lef(source, target):
    # The kit's LEF has no antenna data, so nets into the macro would pass
    # check_antennas and fail in the GDS. Give every input a gate area.
    out = []
    direction = None
    for line in open(source):
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match:
            direction = match.group(1)
        out.append(line)
        if direction == "INPUT" and re.match(r"\s*PORT\b", line):
            out.insert(len(out) - 1, "      ANTENNAGATEAREA 0.06 ;\n")
            direction = None
        elif re.match(r"\s*PORT\b", line):
            direction = None
    open(target, "w").writelines(out)
    return sum("ANTENNAGATEAREA" in line for line in out)


def write_lib(source, target):
    # The 0.04 ns limit on address and mask pins is met by no cell and stops
    # repair at the slow corner. The SDC sets a max transition instead.
    text = open(source).read()
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    open(target, "w").write(text)
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUTPUT_DIR")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lib = MACRO + "_TT_1p8V_25C.lib"
    inputs = write_lef(os.path.join(KIT, "lef", MACRO + ".lef"), os.path.join(folder, MACRO + ".lef"))
    limits = write_lib(os.path.join(KIT, "lib", lib), os.path.join(folder, lib))
    if inputs == 0 or limits == 0:
        sys.exit("sram_views.py: the kit's views changed (%d inputs, %d limits)" % (inputs, limits))
    print("%s: %d input pins with antenna area, %d slew limits dropped" % (folder, inputs, limits))


if __name__ == "__main__":
    main()
