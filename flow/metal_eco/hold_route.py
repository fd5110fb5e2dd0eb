# ---------------------------------------------------------------------------
# hold_route.py : route only the changed nets, every other wire held
# ---------------------------------------------------------------------------
"""Route the nets of a metal-only change around every other wire.

    openroad -python hold_route.py START.odb EDITED.odb SCRATCH.tcl NETS OUT.odb THREADS REPORTS

EDITED.odb holds the change with the changed nets unrouted, NETS lists
them. SCRATCH.tcl reads the same design from its DEF into a scratch
session, which turns every other routed net into a special net with
the same shapes, so the global and detailed routers treat those shapes as
fixed and route the changed nets alone. Their new wires are then copied
into EDITED.odb, which is written as OUT.odb. Every other net keeps its
wires exactly. Every cell of OUT.odb must stand as in START.odb, the
routed database that the change began from.

Each clean scratch route is checked whole, after the copy, by the
router's own checker, and the markers between a routed net and another
owner become obstructions of the next scratch route (see main). The
route kept is the one with the fewest such markers; those it leaves are
printed, and sign-off judges the layout.
"""

import subprocess
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# Held nets that may be routed again, at most, to clear a fault against
# them; the plan's bound on rerouted nets allows for them.
RELEASE_MAX = 2


def hold_net(net):
    """Turn a routed net into a special net with the same shapes."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    # The iterator hands back one shape object each time, so each shape is
    # read out before the next.
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                shapes.append((via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    shapes += patches(wire)
    for entry in shapes:
        if len(entry) == 3:
            odb.dbSBox_create(swire, entry[0], entry[1], entry[2], "NONE")
        else:
            odb.dbSBox_create(swire, *entry, "NONE")
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()


def patches(wire):
    """The wire's patches (RECT), which the path iterator leaves out."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            found.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))


def copy_wire(source, target, tech, block):
    """Decode a wire of the scratch database into a net of the target."""
    wire = target.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(target)
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
            junctions[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, ext)
            junctions[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.VIA:
            last = encoder.addVia(block.findVia(decoder.getVia().getName()))
            junctions[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
            junctions[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.RECT:
            # A patch is stored as four deltas from the last point, the
            # opcode's data and the three operands after it. The decoder's
            # own getRect takes output references that Python cannot pass.
            index = decoder.getJunctionId()
            source_wire = source.getWire()
            deltas = [source_wire.getData(index + k) for k in range(4)]
            if any(source_wire.getOpcode(index + k) != source_wire.getOpcode(index + 1) for k in (2, 3)):
                raise SystemExit(f"hold_route: unexpected patch encoding on {source.getName()}")
            encoder.addRect(*deltas)
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = block.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            raise SystemExit(f"hold_route: opcode {opcode} of {source.getName()} not handled")
    encoder.end()


def distance(first, second):
    """Gap between two boxes in um, 0 where they touch or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def read_markers(report, routed):
    """Markers of a DRC report (kind, layer, box in um, nets); with ROUTED, those that touch it."""
    found = []
    text = report.read_text() if report.exists() else ""
    for entry in text.split("violation type:")[1:]:
        lines = entry.splitlines()
        nets = set()
        owners = 0
        box = None
        for line in lines:
            line = line.strip()
            if line.startswith("srcs:"):
                owners = len(line.split()) - 1
                nets.update(word[4:].replace("\\", "") for word in line.split() if word.startswith("net:"))
            elif line.startswith("bbox ="):
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                box = [float(value) for value in numbers[2:6]]
                layer = numbers[-1]
        if box is None:
            raise SystemExit(f"hold_route: marker without a box in {report}: {lines[:3]}")
        # A marker of one net against itself is left to sign-off: an
        # obstruction there would stand on the net's own wire.
        if routed is None or (nets & set(routed) and owners > 1):
            found.append((lines[0].strip(), layer, tuple(box), tuple(sorted(nets))))
    return found


def splice(routed, scratch_path, edited):
    """The edited database with the routed nets' wires of the scratch database."""
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, scratch_path)
    block = scratch_db.getChip().getBlock()
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, edited)
    target_block = target_db.getChip().getBlock()
    target_tech = target_db.getTech()
    for name in routed:
        source = block.findNet(name)
        target = target_block.findNet(name)
        if source is None or target is None:
            raise SystemExit(f"hold_route: net {name} missing")
        if source.getWire() is None:
            if source.getITermCount() + source.getBTermCount() > 1:
                raise SystemExit(f"hold_route: net {name} is unrouted")
            continue
        copy_wire(source, target, target_tech, target_block)
    odb.dbDatabase.destroy(scratch_db)
    return target_db


def main():
    start_path, edited, scratch, nets_path, out_path, threads, reports = sys.argv[1:8]
    changed = [line.strip() for line in open(nets_path) if line.strip()]

    # The scratch route runs in a session of its own each time. Where it
    # cannot clear a fault against a held net, that net is routed again
    # with the changed ones in the next attempt, and counts as changed.
    # The scratch route does not apply the corner-to-corner spacing rule
    # against held wiring, so each clean scratch route is spliced into the
    # edited database and the router's own checker (drt::check_drc) is run
    # on the whole layout; each marker that touches a routed net becomes a
    # routing obstruction of the scratch session on its layer, over the
    # marker's box, and the changed nets are routed again. Obstructions
    # stand only in the scratch session.
    routed = list(changed)
    listing = f"{out_path}.routed.txt"
    blocked = f"{out_path}.obstructions.txt"
    obstructions = []
    dropped = []
    best = None
    for attempt in range(1, 7):
        open(listing, "w").write("\n".join(routed) + "\n")
        open(blocked, "w").write("".join(f"{layer} {' '.join(f'{v:.4f}' for v in box)}\n"
                                         for layer, box in obstructions))
        report = Path(reports) / "5_route_drc.rpt"
        report.unlink(missing_ok=True)
        # With obstructions a fault that stays usually stays from the
        # twentieth iteration on, so those routes stop at 30.
        iterations = "30" if obstructions else "64"
        done = subprocess.run(["openroad", "-python", "-no_splash", "-threads", threads, "-exit", __file__,
                               "--scratch", scratch, listing, f"{out_path}.scratch.odb", threads, reports,
                               blocked, iterations])
        if done.returncode != 0:
            if best is None:
                raise SystemExit(f"hold_route: the scratch route stopped (exit {done.returncode})")
            # the router gave up on a net among the obstructions: keep the best route so far
            print(f"hold_route: attempt {attempt} stopped in the router (exit {done.returncode}), "
                  f"the best route so far is kept")
            break
        faults = read_markers(report, None)
        if report.exists():
            report.rename(Path(reports) / f"eco_route_drc_{attempt}.rpt")
        if faults:
            # A fault beside an obstruction: the obstructions within 1 um
            # of it are given up for good. Otherwise, a fault against a
            # held net: that net is routed again with the changed ones, at
            # most RELEASE_MAX a level.
            nets = set().union(*(set(entry[3]) for entry in faults))
            held = sorted(nets - set(routed) - {"VDD", "VSS"})
            room = RELEASE_MAX - (len(routed) - len(changed))
            near = [entry for entry in obstructions
                    if any(entry[0] == layer and distance(entry[1], box) < 1.0
                           for _, layer, box, _ in faults)]
            if near:
                print(f"hold_route: attempt {attempt} left faults, {len(near)} obstructions near them dropped")
                obstructions = [entry for entry in obstructions if entry not in near]
                dropped += near
            elif held and len(held) <= room:
                print(f"hold_route: attempt {attempt} left faults, {len(held)} held nets routed again: {held}")
                routed += held
            elif best is None:
                raise SystemExit(f"hold_route: faults left on {sorted(nets)[:8]}")
            else:
                print(f"hold_route: attempt {attempt} left faults that it cannot give back, stopped")
                break
            continue

        target_db = splice(routed, f"{out_path}.scratch.odb", edited)
        odb.write_db(target_db, f"{out_path}.check.odb")
        check = Path(reports) / f"eco_check_drc_{attempt}.rpt"
        check.unlink(missing_ok=True)
        done = subprocess.run(["openroad", "-python", "-no_splash", "-threads", threads, "-exit", __file__,
                               "--check", f"{out_path}.check.odb", str(check), threads])
        if done.returncode != 0 or not check.exists():
            raise SystemExit(f"hold_route: the layout check stopped (exit {done.returncode})")
        markers = read_markers(check, routed)
        print(f"hold_route: attempt {attempt}, {len(markers)} markers on routed nets after the splice")
        for kind, layer, box, nets in markers:
            print(f"hold_route:   {kind} {layer} {box} {' '.join(nets)}")
        if best is None or len(markers) <= best[0]:
            if best is not None:
                odb.dbDatabase.destroy(best[2])
            best = (len(markers), attempt, target_db, list(routed))
        else:
            odb.dbDatabase.destroy(target_db)
        fresh = [(layer, box) for _, layer, box, _ in markers
                 if (layer, box) not in dropped and (layer, box) not in obstructions]
        if not fresh:
            break
        obstructions += fresh
    if best is None:
        raise SystemExit("hold_route: no attempt routed without faults")
    count, attempt, target_db, routed = best
    open(listing, "w").write("\n".join(routed) + "\n")
    print(f"hold_route: attempt {attempt} kept, {count} markers on routed nets left"
          f"{'' if count == 0 else ' (listed above)'}")
    target_block = target_db.getChip().getBlock()

    # no cell added, removed, moved, flipped or swapped
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, start_path)
    cells = {}
    for inst in start_db.getChip().getBlock().getInsts():
        cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    after = {}
    for inst in target_block.getInsts():
        after[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    if cells != after:
        moved = sorted(name for name in set(cells) | set(after) if cells.get(name) != after.get(name))
        raise SystemExit(f"hold_route: {len(moved)} cells differ from the start, first {moved[:5]}")

    odb.write_db(target_db, out_path)
    print(f"hold_route: {len(routed)} nets routed and copied ({len(routed) - len(changed)} held nets "
          f"among them), {len(cells)} cells as at the start")


def scratch_route(scratch, listing, out, threads, reports, blocked, iterations):
    """Hold every routed net but those listed, route the listed ones, write the database."""
    routed = {line.strip() for line in open(listing) if line.strip()}
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {scratch}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    count = 0
    for line in open(blocked):
        layer, *box = line.split()
        x1, y1, x2, y2 = (round(float(value) * units) for value in box)
        # a marker of zero width or height gets one database unit each side
        if x1 == x2:
            x1, x2 = x1 - 1, x2 + 1
        if y1 == y2:
            y1, y2 = y1 - 1, y2 + 1
        odb.dbObstruction_create(block, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2)
        count += 1
    print(f"hold_route: {count} obstructions from earlier markers")
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed or net.getWire() is None:
            continue
        hold_net(net)
        held += 1
    print(f"hold_route: {held} nets held as special wiring, {len(routed)} to route")
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"global_route -congestion_report_file {reports}/congestion_hold_route.rpt")
    design.evalTclString(f"detailed_route -output_drc {reports}/5_route_drc.rpt -droute_end_iter {iterations} -verbose 1")
    violations = design.evalTclString("detailed_route_num_drvs")
    if not violations.isdigit():
        raise SystemExit(f"hold_route: the detailed route did not finish ({violations})")
    print(f"hold_route: {violations} routing violations left")
    design.evalTclString(f"write_db {out}")


def check_layout(database, report, threads):
    """The router's own checker on a whole database, markers to REPORT."""
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"read_db {database}")
    design.evalTclString(f"drt::check_drc -output_file {report} -marker_name eco_check")
    category = design.getBlock().findMarkerCategory("eco_check")
    count = 0 if category is None else category.getMarkerCount()
    if count == 0 and not Path(report).exists():
        Path(report).write_text("")
    print(f"hold_route: check_drc gave {count} markers on the whole layout")


if __name__ == "__main__":
    if sys.argv[1] == "--scratch":
        scratch_route(*sys.argv[2:9])
    elif sys.argv[1] == "--check":
        check_layout(*sys.argv[2:5])
    else:
        main()
