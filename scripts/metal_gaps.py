# ---------------------------------------------------------------------------
# metal_gaps.py : run the own gap deck on a GDS file
# ---------------------------------------------------------------------------
"""Run rules/metal_gaps.drc on a whole GDS file and print each rule's count.

    python3 metal_gaps.py LAYOUT.gds TOP_CELL REPORT.lyrdb [EXPECTED]

Without EXPECTED the run fails on any marker. With it, each rule's count
must equal the file's (a rule and a count a line), which is how the
deck's own cases are held to it.
"""

import subprocess
import sys
from pathlib import Path

import klayout.db  # noqa: F401 (binds the shape types that rdb values return)
import klayout.rdb as rdb

DECK = Path(__file__).resolve().parent.parent / "rules" / "metal_gaps.drc"


def main():
    # KLayout takes a relative report path from the layout's folder
    gds, report = (str(Path(name).resolve()) for name in (sys.argv[1], sys.argv[3]))
    top_cell = sys.argv[2]
    Path(report).unlink(missing_ok=True)
    subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top_cell}",
                    "-rd", f"report={report}"], check=True)
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
        print(f"metal_gaps: {category.name():10s} {category.num_items()}")
        # the first places of each rule, as boxes in um
        for index, item in enumerate(database.each_item_per_category(category.rdb_id())):
            if index == 20:
                print("metal_gaps:   ...")
                break
            for value in item.each_value():
                shape = value.polygon() if value.is_polygon() else value.edge_pair()
                print(f"metal_gaps:   {shape.bbox()}")
    if len(counts) != 10:
        raise SystemExit(f"metal_gaps: {len(counts)} rules in {report}, 10 expected")
    if len(sys.argv) > 4:
        expected = dict(line.split() for line in open(sys.argv[4]) if line.strip())
        wrong = [rule for rule in counts if counts[rule] != int(expected[rule])]
        if set(expected) != set(counts) or wrong:
            raise SystemExit(f"metal_gaps: counts differ from {sys.argv[4]}: {wrong}")
        print(f"metal_gaps: every rule gave its expected count")
    elif any(counts.values()):
        raise SystemExit(f"metal_gaps: {sum(counts.values())} markers in {gds}")


if __name__ == "__main__":
    main()
