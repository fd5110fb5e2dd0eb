# ---------------------------------------------------------------------------
# corner_patch.py : clear corner-spacing faults of the held-wire route
# ---------------------------------------------------------------------------
"""Lengthen a routed net's wire end past a held corner that it misses.

    openroad -python corner_patch.py ROUTED.odb NETS OUT.odb THREADS REPORTS

The scratch route of hold_route.py does not hold the changed nets to the
20 nm corner-to-corner rule against held wiring, so a changed wire end can
stop a few nanometres short of a held wire end on the next track, with
their corners 18 to 20 nm apart on the diagonal. Each such fault that the
router's checker finds on the whole layout is cleared by a patch on the
routed net: its wire end is lengthened along the track until the two ends
overlap by PRL_NM, which turns the corner pair into two parallel edges at
the track gap (18 nm, the minimum spacing). Held nets keep their wires.

The layout is checked again whole after the patches. A patch that stands
in a new marker is taken back; the faults left are printed, and sign-off
judges the layout. NETS lists the routed nets, those that may take a
patch.
"""

import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from hold_route import patches, read_markers  # noqa: E402

# overlap of the two wire ends after the patch, in database units (1 nm)
PRL_NM = 2

# no patch longer than this, in database units
REACH_NM = 20


def run_check(database, report, threads):
    """The router's checker on a whole database; its markers."""
    report.unlink(missing_ok=True)
    done = subprocess.run(["openroad", "-python", "-no_splash", "-threads", threads, "-exit",
                           str(Path(__file__).parent / "hold_route.py"), "--check", database, str(report), threads])
    if done.returncode != 0 or not report.exists():
        raise SystemExit(f"corner_patch: the layout check stopped (exit {done.returncode})")
    return read_markers(report, None)


def layer_boxes(net, layer_name):
    """Every box of a net's wire on one layer, vias' pads and patches included, in database units."""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin_x = shape.xMin() - via.getBBox().xMin()
                origin_y = shape.yMin() - via.getBBox().yMin()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        boxes.append((box.xMin() + origin_x, box.yMin() + origin_y,
                                      box.xMax() + origin_x, box.yMax() + origin_y))
            elif shape.getTechLayer().getName() == layer_name:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in patches(wire):
        if layer.getName() == layer_name:
            boxes.append((x1, y1, x2, y2))
    return boxes


def plan_patch(block, tech, marker, routed):
    """The patch (net, layer name, box) that clears a corner marker, or None."""
    kind, layer_name, box, nets = marker
    units = block.getDbUnitsPerMicron()
    x1, y1, x2, y2 = (round(value * units) for value in box)
    layer = tech.findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    for name in nets:
        if name not in routed:
            continue
        net = block.findNet(name)
        for bx1, by1, bx2, by2 in layer_boxes(net, layer_name):
            # the routed box whose end is one side of the marker's gap
            if horizontal:
                if not (by1 <= y1 <= by2 or by1 <= y2 <= by2):
                    continue
                if bx2 == x1 and x2 + PRL_NM - bx2 <= REACH_NM:
                    return name, layer_name, (bx2 - 1, by1, x2 + PRL_NM, by2)
                if bx1 == x2 and bx1 - (x1 - PRL_NM) <= REACH_NM:
                    return name, layer_name, (x1 - PRL_NM, by1, bx1 + 1, by2)
            else:
                if not (bx1 <= x1 <= bx2 or bx1 <= x2 <= bx2):
                    continue
                if by2 == y1 and y2 + PRL_NM - by2 <= REACH_NM:
                    return name, layer_name, (bx1, by2 - 1, bx2, y2 + PRL_NM)
                if by1 == y2 and by1 - (y1 - PRL_NM) <= REACH_NM:
                    return name, layer_name, (bx1, y1 - PRL_NM, bx2, by1 + 1)
    return None


def add_patch(block, name, layer_name, patch):
    """Append a patch (a point and a rectangle) to a net's wire."""
    net = block.findNet(name)
    layer = block.getDataBase().getTech().findLayer(layer_name)
    x1, y1, x2, y2 = patch
    x, y = (x1 + x2) // 2, (y1 + y2) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
    encoder.end()


def near(box, patch, units):
    """Whether a marker's box (um) lies within 50 nm of a patch (database units)."""
    x1, y1, x2, y2 = (value * units for value in box)
    margin = 50
    return not (x2 < patch[0] - margin or x1 > patch[2] + margin or y2 < patch[1] - margin or y1 > patch[3] + margin)


def main():
    routed_path, nets_path, out_path, threads, reports = sys.argv[1:6]
    routed = {line.strip() for line in open(nets_path) if line.strip()}
    reports = Path(reports)

    # faults of the route
    before = run_check(routed_path, reports / "corner_patch_before.rpt", threads)
    on_routed = [marker for marker in before if set(marker[3]) & routed and len(marker[3]) > 1]
    corners = [marker for marker in on_routed if marker[0] == "Corner Spacing"]
    print(f"corner_patch: {len(before)} markers on the whole layout, {len(on_routed)} on routed nets, "
          f"{len(corners)} of corner spacing")

    # plan, apply, check, and take back what made new markers
    database = odb.dbDatabase.create()
    odb.read_db(database, routed_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    planned = []
    for marker in corners:
        patch = plan_patch(block, tech, marker, routed)
        if patch is None:
            print(f"corner_patch:   no patch for {marker[0]} {marker[1]} {marker[2]} {' '.join(marker[3])}")
        else:
            planned.append((marker, patch))
    odb.dbDatabase.destroy(database)

    kept = list(planned)
    for attempt in range(1, 4):
        database = odb.dbDatabase.create()
        odb.read_db(database, routed_path)
        block = database.getChip().getBlock()
        for marker, (name, layer, patch) in kept:
            add_patch(block, name, layer, patch)
        odb.write_db(database, out_path)
        odb.dbDatabase.destroy(database)
        after = run_check(out_path, reports / f"corner_patch_after_{attempt}.rpt", threads)
        known = {(kind, layer, box) for kind, layer, box, _ in before}
        fresh = [marker for marker in after if (marker[0], marker[1], marker[2]) not in known]
        bad = [entry for entry in kept
               if any(marker[1] == entry[1][1] and near(marker[2], entry[1][2], units) for marker in fresh)]
        print(f"corner_patch: attempt {attempt}, {len(kept)} patches, {len(after)} markers on the whole layout, "
              f"{len(fresh)} new")
        if not bad:
            for kind, layer, box, nets in fresh:
                print(f"corner_patch:   new {kind} {layer} {box} {' '.join(nets)}, beside no patch")
            break
        for marker, (name, layer, patch) in bad:
            print(f"corner_patch:   patch on {name} taken back, new markers beside it")
        kept = [entry for entry in kept if entry not in bad]
    else:
        raise SystemExit("corner_patch: patches still make new markers")

    for marker, (name, layer, patch) in kept:
        print(f"corner_patch:   {marker[1]} {marker[2]} {name} patched "
              f"({' '.join(str(value) for value in patch)})")
    left = [marker for marker in after if set(marker[3]) & routed and len(marker[3]) > 1]
    print(f"corner_patch: {len(kept)} patches kept, {len(left)} markers on routed nets left, "
          f"{len(after)} on the whole layout")
    for kind, layer, box, nets in left:
        print(f"corner_patch:   left {kind} {layer} {box} {' '.join(nets)}")


if __name__ == "__main__":
    main()
