#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_pins_gds.py : pin-only layout of the register files
# ---------------------------------------------------------------------------
"""Write a GDS with one cell per LEF macro, holding the macro's pin shapes.

The kit ships the register files without a layout. Streamed empty, the
partition's V4 arrays over their supply pins keep a bare 96 nm tall M4
enclosure, which the deck's M4.W.3 marks in every copy at the top. With the
pins drawn, the enclosures merge with the pin metal as on a real macro.

Usage: macro_pins_gds.py OUT.gds LEF...
"""

import re
import sys

import klayout.db as db

# GDS layer of each routing layer (the platform's KLayout layer map)
LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
    "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
}


def macros(path):
    """Yield (name, width, height, [(layer, x1, y1, x2, y2)]) of each macro."""
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        shapes = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer not in LAYERS:
                        raise SystemExit(f"{name}/{pin.group(1)}: no GDS layer for {layer}")
                    shapes.append((layer, *map(float, words[1:5])))
        if not size or not shapes:
            raise SystemExit(f"{path}: macro {name} has no size or no pin shapes")
        yield name, float(size.group(1)), float(size.group(2)), shapes


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    # The merge into the design's GDS takes the database unit of the last
    # file read, so this file keeps the platform's 0.25 nm. At 1 nm every
    # cell and wire of the partition came out off its grid.
    layout = db.Layout()
    layout.dbu = 0.00025
    for path in sys.argv[2:]:
        found = 0
        for name, width, height, shapes in macros(path):
            found += 1
            cell = layout.create_cell(name)
            for layer, x1, y1, x2, y2 in shapes:
                index = layout.layer(*LAYERS[layer])
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
            print(f"{name}: {width} x {height} um, {len(shapes)} pin shapes")
        if not found:
            raise SystemExit(f"{path}: no macro")
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
