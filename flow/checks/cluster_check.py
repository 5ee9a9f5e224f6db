import argparse
import os
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 0.28
TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_OFFSET = 16           # nm, the first reserved M6 track above the origin
RESERVED_PERIOD = 192          # nm, every third M6 track
SLICE_PLACES = {               # instance: side of the spine, orientation, pair
    "u_slice0": ("west", "R0", "north"),
    "u_slice1": ("east", "MY", "north"),
    "u_slice2": ("west", "R0", "south"),
    "u_slice3": ("east", "MY", "south"),
}


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        odb.read_lef(db, str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")):
            odb.read_lef(db, str(lef))
        odb.read_lef(db, args.slice_lef)
        odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def flow_setting(config, name):
    found = re.search(rf"^export {name}\s*=\s*(\S+)", Path(config).read_text(), re.M)
    return found.group(1) if found else None


def reserved(y):
    return (y - RESERVED_OFFSET) % RESERVED_PERIOD == 0


def to_cluster(inst, low, high):
    """A master's y span in the cluster's coordinates."""
    box = inst.getBBox()
    if inst.getOrient() in ("R0", "MY"):
        return box.yMin() + low, box.yMin() + high
    return box.yMax() - high, box.yMax() - low


def wire_shapes(net):
    """Routed segments of a signal net as (layer name, low y, high y)."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.yMin(), shape.yMax()))
    return found


def port_place(name, widths):
    """Where a cluster port belongs: (edge, or a pair of edges for the outer link)."""
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    bus, index = match.group(1), int(match.group(2) or 0)
    width = widths.get(bus, 1)
    if bus.startswith("quad_"):
        slice_index = index // max(width // 4, 1)
        return "west" if slice_index in (0, 2) else "east"
    if bus.startswith("l1_"):
        return "north" if index // max(width // 8, 1) < 4 else "south"
    if bus.startswith("filt_"):
        return "north" if index // max(width // 4, 1) < 2 else "south"
    if bus.startswith("apb_") or bus in ("pclk", "presetn"):
        return "north"
    if bus in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        return "south"
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--slice-lef", help="the slice's LEF, read with --def")
    parser.add_argument("--config", required=True, help="the cluster's ORFS config.mk")
    args = parser.parse_args()
    if args.def_file and not args.slice_lef:
        parser.error("--def needs --slice-lef")

    block = load(args)
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    insts = list(block.getInsts())
    slices = {inst.getName(): inst for inst in insts if inst.getMaster().isBlock()}

    # SLICE PLACEMENT
    check(sorted(slices) == sorted(SLICE_PLACES), f"slices {sorted(slices)}")
    for name, (side, orientation, pair) in SLICE_PLACES.items():
        inst = slices.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        found_side = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        check(found_side == side and inst.getOrient() == orientation,
              f"{name} {found_side} of the spine in {inst.getOrient()}, planned {side} in {orientation}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{name} fixed")

    # CHANNELS
    for side in ("west", "east"):
        pair = {SLICE_PLACES[name][2]: slices[name] for name in slices
                if name in SLICE_PLACES and SLICE_PLACES[name][0] == side}
        if len(pair) < 2:
            check(False, f"{side} channel has two slices")
            continue
        north, south = pair["north"].getBBox(), pair["south"].getBBox()
        width = (north.yMin() - south.yMax()) / dbu
        check(0 < width <= CHANNEL_LIMIT, f"{side} channel {width:.2f} um, limit {CHANNEL_LIMIT} um")

    # M6 RESERVATION
    # Each slice keeps its own tracks 16 nm + k * 192 nm free. Whatever the orientation, those must land on
    # the cluster's reserved tracks, and no slice pin may land on one.
    m6 = tech.findLayer("M6")
    half = m6.getWidth() // 2
    grid = block.findTrackGrid(m6)
    tracks = [y for y in grid.getGridY()] if grid else []
    reserved_tracks = [y for y in tracks if reserved(y)]
    for name, inst in sorted(slices.items()):
        landed = [to_cluster(inst, y, y)[0] for y in (RESERVED_OFFSET, RESERVED_OFFSET + RESERVED_PERIOD)]
        check(all(reserved(y) for y in landed),
              f"{name} ({inst.getOrient()}) reserved tracks land on the cluster's {[y / dbu for y in landed]}")
        clashes = []
        for term in inst.getMaster().getMTerms():
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    if shape.getTechLayer() != m6:
                        continue
                    low, high = to_cluster(inst, shape.yMin(), shape.yMax())
                    if any(low < y + half and high > y - half for y in reserved_tracks):
                        clashes.append(term.getName())
        check(not clashes, f"{name} M6 pins off the reserved tracks {sorted(set(clashes))[:4] or ''}")

    spans = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m6:
            spans[(box.yMin() + box.yMax()) // 2] = (box.xMin(), box.xMax())
    missing = [y / dbu for y in reserved_tracks
               if spans.get(y, (1, 0))[0] > die.xMin() or spans.get(y, (1, 0))[1] < die.xMax()]
    check(reserved_tracks and not missing,
          f"every one of {len(reserved_tracks)} reserved M6 tracks obstructed across the die {missing[:4] or ''}")

    clashes = []
    for net in block.getNets():
        shapes = [(layer, low, high) for layer, low, high in wire_shapes(net) if layer == "M6"]
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    center = (shape.yMin() + shape.yMax()) // 2
                    for box in via.getBoxes():
                        if box.getTechLayer() == m6:
                            shapes.append(("M6", center + box.yMin(), center + box.yMax()))
                elif shape.getTechLayer() == m6:
                    shapes.append(("M6", shape.yMin(), shape.yMax()))
        if any(low < y + half and high > y - half for _, low, high in shapes for y in reserved_tracks):
            clashes.append(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == m6 and any(box.yMin() < y + half and box.yMax() > y - half
                                                    for y in reserved_tracks):
                    clashes.append(bterm.getName())
    check(not clashes, f"no top-level M6 wire, strap or pin on a reserved track {clashes[:6] or ''}")

    # PINS
    widths = {}
    for bterm in block.getBTerms():
        bus = re.sub(r"\[\d+\]$", "", bterm.getName())
        widths[bus] = widths.get(bus, 0) + 1
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        wanted = port_place(name, widths)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on {side}, planned {wanted}")
    check(not wrong, f"ports on their planned edges {wrong[:6] or ''}")

    # ROUTING LAYERS
    top = flow_setting(args.config, "MAX_ROUTING_LAYER")
    check(top == TOP_LAYER, f"signal routing stops at {top}, planned {TOP_LAYER}")
    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, _, _ in wire_shapes(net):
            if tech.findLayer(layer).getRoutingLevel() > limit:
                high.add(f"{net.getName()} on {layer}")
    check(not high, f"no signal wire above {TOP_LAYER} {sorted(high)[:4] or ''}")
    supply = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in SUPPLY_LAYERS:
                    supply.add(shape.getTechLayer().getName())
    check(supply == set(SUPPLY_LAYERS), f"supply straps on {sorted(supply)}, planned {list(SUPPLY_LAYERS)}")

    # THRESHOLD VOLTAGES
    logic = [inst for inst in insts if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(len(logic), 1)
    check(len(logic) > 0 and share <= SLVT_LIMIT, f"SLVT {share:.1%} of {len(logic)} own cells, limit {SLVT_LIMIT:.0%}")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the cluster checks failed")
    sys.exit(1 if failures else 0)


main()
