#!/usr/bin/env python3
"""Copy the top cell's pin shapes from datatype 16 to 20 in a sky130 GDS."""
import sys

import klayout.db as db

# li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN, DRAWING = 16, 20


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_pins.py LAYOUT.gds")
    path = sys.argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("gds_pins.py: cannot read %s (%s)" % (path, error))
    top = layout.top_cell()

    # The flow draws pins on datatype 16 alone, which the decks do not count
    # as metal, so a wire of the chip could stop short of them
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype == PIN:
            shapes = top.shapes(index)
            top.shapes(layout.layer(info.layer, DRAWING)).insert(shapes)
            copied += shapes.size()
    if copied == 0:
        sys.exit("gds_pins.py: %s has no pin shapes in %s" % (top.name, path))

    layout.write(path)
    print("%s: %d pin shapes of %s copied to datatype %d" % (path, copied, top.name, DRAWING))


if __name__ == "__main__":
    main()
