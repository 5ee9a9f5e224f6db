import argparse
import os
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

UTILIZATION = (0.52, 0.56)
ASPECT = (1.4, 1.6)
CHANNEL = 8.0                  # um in front of a macro's pin edge kept free of other macros
CHAIN_LIMIT = 800
SLVT_LIMIT = 0.28
TOP_LAYER = "M6"
OUTER_PREFIXES = ("quad_",)
SPINE_PREFIXES = ("req_", "lane_", "load_", "bist_", "scan_", "test_mode", "clk", "rst_n")


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        odb.read_lef(db, str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")):
            odb.read_lef(db, str(lef))
        for name in ("fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64"):
            odb.read_lef(db, str(PLATFORM / "lef" / f"{name}.lef"))
        odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def flow_setting(config, name):
    found = re.search(rf"^export {name}\s*=\s*(\S+)", Path(config).read_text(), re.M)
    return found.group(1) if found else None


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def outline(inst):
    return corners(inst.getBBox())


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--scan", help="chain record written by the stitching step")
    parser.add_argument("--routed", action="store_true",
                        help="a routed database: filler and decap cells are left out of the utilization, which is "
                             "then reported against the floorplan target but judged only on the placed design")
    args = parser.parse_args()

    block = load(args)
    dbu = block.getDbUnitsPerMicron()
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    core = corners(block.getCoreArea())
    die = corners(block.getDieArea())
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # UTILIZATION AND ASPECT
    filler = ("FILLER", "DECAP")
    used = sum(area(outline(inst)) for inst in insts if not inst.getMaster().getName().startswith(filler))
    utilization = used / area(core)
    if args.routed:
        print(f"info  utilization {utilization:.1%} routed (cells, taps and macros over the core, fill left out); "
              f"the {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%} window is judged on the placed design")
    else:
        check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
              f"utilization {utilization:.1%} (cells, taps and macros over the core)")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} (height over width, long edge on the spine)")

    # MACROS
    middle = (die[0] + die[2]) / 2
    for inst in macros:
        box = outline(inst)
        name = inst.getName()
        check(contains(core, box), f"{name} inside the core")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{name} placed and fixed")

        master = inst.getMaster()
        pin_x = [shape.xMin() + shape.xMax() for term in master.getMTerms() if term.getSigType() == "SIGNAL"
                 for pin in term.getMPins() for shape in pin.getGeometry()]
        left_edge = sum(pin_x) / len(pin_x) < master.getWidth()
        if inst.getOrient() in ("MY", "R180"):
            left_edge = not left_edge
        faces = "west" if left_edge else "east"
        wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
        check(faces == wanted, f"{name} ({inst.getOrient()}) pins face {faces}, the logic lies {wanted}")

        depth = int(CHANNEL * dbu)
        if faces == "east":
            channel = (box[2], box[1], box[2] + depth, box[3])
        else:
            channel = (box[0] - depth, box[1], box[0], box[3])
        blocked = [other.getName() for other in macros
                   if other is not inst and overlaps(channel, outline(other))]
        check(not blocked, f"{name} buffer channel of {CHANNEL} um free of macros {blocked or ''}")

    for index, inst in enumerate(macros):
        for other in macros[index + 1:]:
            check(not overlaps(outline(inst), outline(other)),
                  f"{inst.getName()} and {other.getName()} do not overlap")

    # PINS
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        side = "west" if boxes[0].xMin() == die[0] else "east" if boxes[0].xMax() == die[2] else "other"
        wanted = "west" if name.startswith(OUTER_PREFIXES) else "east" if name.startswith(SPINE_PREFIXES) else None
        if wanted and side != wanted:
            wrong.append(f"{name} on {side}")
        layer = boxes[0].getTechLayer().getName()
        if layer not in ("M4", "M6"):
            wrong.append(f"{name} on {layer}")
    check(not wrong, f"pins on their edges, on M4 or M6 {wrong[:6]}")

    # LAYERS
    top = flow_setting(args.config, "MAX_ROUTING_LAYER")
    check(top == TOP_LAYER, f"routing stops at {top}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.add(layer.getName())
    check(not high, f"no supply metal above {TOP_LAYER} {sorted(high) or ''}")

    # M6 RESERVATION
    m6 = tech.findLayer("M6")
    half = m6.getWidth() // 2
    grid = block.findTrackGrid(m6)
    reserved = [y for y in grid.getGridY() if (y - 16) % 192 == 0]
    check(len(reserved) > 0, f"{len(reserved)} reserved M6 tracks")
    obstructed = {(o.getBBox().yMin() + o.getBBox().yMax()) // 2 for o in block.getObstructions()
                  if o.getBBox().getTechLayer() == m6}
    missing = [y for y in reserved if y not in obstructed]
    check(not missing, f"every reserved M6 track obstructed {missing[:4] or ''}")
    shapes = []
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    boxes = [box for box in shape.getBlockVia().getBoxes()] if shape.getBlockVia() else \
                            list(shape.getTechVia().getBoxes())
                    for box in boxes:
                        if box.getTechLayer() == m6:
                            center_y = (shape.yMin() + shape.yMax()) // 2
                            shapes.append((net.getName(), center_y + box.yMin(), center_y + box.yMax()))
                elif shape.getTechLayer() == m6:
                    shapes.append((net.getName(), shape.yMin(), shape.yMax()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == m6:
                    shapes.append((bterm.getName(), box.yMin(), box.yMax()))
    clashes = [name for name, low, high_y in shapes
               for y in reserved if low < y + half and high_y > y - half][:6]
    check(not clashes, f"no signal or supply shape on a reserved M6 track {clashes or ''}")

    # SCAN CHAINS
    if args.scan:
        chains = [line.split() for line in Path(args.scan).read_text().splitlines()
                  if line.strip() and not line.startswith("#")]
        lengths = [int(chain[2]) for chain in chains]
        expected = int(flow_setting(args.config, "TFE_SCAN_CHAINS") or 0)
        check(len(chains) == expected, f"{len(chains)} scan chains, {expected} planned")
        check(all(length <= CHAIN_LIMIT for length in lengths),
              f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, limit {CHAIN_LIMIT}")
        names = [name for chain in chains for name in chain[5:]]
        check(len(names) == len(set(names)), "every scan flop on one chain once")
    else:
        check(False, "scan chain record given")

    # THRESHOLD VOLTAGES
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(len(logic), 1)
    check(share <= SLVT_LIMIT, f"SLVT {share:.1%} of {len(logic)} cells, limit {SLVT_LIMIT:.0%}")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan checks failed")
    sys.exit(1 if failures else 0)


main()
