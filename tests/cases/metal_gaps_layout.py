# ---------------------------------------------------------------------------
# metal_gaps_layout.py : M2 and M3 gap cases for the own deck
# ---------------------------------------------------------------------------
"""Draw each gap case of rules/metal_gaps.drc into one GDS file.

    python3 metal_gaps_layout.py OUT.gds OUT.expected

Each case is a pair of wires 18 nm wide on the kit's layers, away from
the others. OUT.expected gets the number of markers that each rule must
give, one rule a line.
"""

import sys
from collections import Counter

import klayout.db as db

# rule the case breaks (None: clean), layer, boxes in nm
CASES = [
    ("M2.S.6",   "M2", [(0, 0, 200, 18), (205, 36, 400, 54)]),             # corners 18.7 nm apart
    (None,       "M2", [(1000, 0, 1200, 18), (1209, 36, 1400, 54)]),       # corners 20.1 nm apart
    (None,       "M2", [(2000, 0, 2200, 18), (2198, 36, 2400, 54)]),       # 2 nm parallel run at 18 nm
    (None,       "M2", [(3000, 0, 3400, 18), (3000, 36, 3400, 54)]),       # neighbouring tracks
    ("M2.S.4-5", "M2", [(4000, 0, 4200, 18), (4225, 0, 4400, 18)]),        # line ends 25 nm apart
    (None,       "M2", [(5000, 0, 5200, 18), (5231, 0, 5400, 18)]),        # line ends 31 nm apart
    ("M2.S.2",   "M2", [(6000, 0, 6200, 18), (6220, -50, 6238, 100)]),     # line end 20 nm from a side
    ("M2.S.3",   "M2", [(7000, 0, 7200, 30), (7226, 0, 7400, 30)]),        # 30 nm ends 26 nm apart
    ("M2.S.3-4", "M2", [(8000, 0, 8200, 18), (8226, 0, 8400, 30)]),        # 18 and 30 nm ends 26 nm apart
    ("M3.S.6",   "M3", [(0, 1000, 18, 1200), (36, 1205, 54, 1400)]),       # corners 18.7 nm apart
    (None,       "M3", [(1000, 1000, 1018, 1200), (1036, 1209, 1054, 1400)]),
    ("M3.S.4-5", "M3", [(2000, 1000, 2018, 1200), (2000, 1225, 2018, 1400)]),
]

LAYERS = {"M2": (20, 0), "M3": (30, 0)}
RULES = [f"{layer}.S.{rule}" for layer in LAYERS for rule in ("2", "3", "3-4", "4-5", "6")]


def main():
    gds_path, expected_path = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_gaps_cases")
    for rule, name, boxes in CASES:
        layer = layout.layer(*LAYERS[name])
        for x1, y1, x2, y2 in boxes:
            top.shapes(layer).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    layout.write(gds_path)
    counts = Counter(rule for rule, _, _ in CASES if rule)
    with open(expected_path, "w") as out:
        for rule in RULES:
            out.write(f"{rule} {counts[rule]}\n")


if __name__ == "__main__":
    main()
