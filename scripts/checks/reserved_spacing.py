import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()


def stop(message):
    print(f"[ERROR RESERVED SPACING] {message}")
    sys.exit(1)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def m6_boxes(wire, m6):
    for shape in wire_shapes(wire):
        if not shape.isVia():
            if shape.getTechLayer() == m6:
                yield (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            continue
        via = shape.getTechVia() or shape.getVia()
        x, y = shape.getViaXY()
        for box in via.getBoxes():
            if box.getTechLayer() == m6:
                yield (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
tech = database.getTech()
m6 = tech.findLayer("M6")
spacing = m6.getSpacing()

# RESERVED TRACKS
# The flow obstructs every reserved M6 track one wire wide (flow/scripts/m6_reservation.tcl).
bands = sorted((box.yMin(), box.yMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if box.getTechLayer() == m6)
if not bands:
    stop("the database has no M6 obstruction, so no reserved track to measure against")


def gap_to_band(box):
    gaps = [max(low - box[3], box[1] - high) for low, high in bands if low - box[3] < 4 * spacing and box[1] - high < 4 * spacing]
    return min(gaps) if gaps else None


# NETS WHOSE RULE CAN'T BE MET ON M6
# The tree builder gives its root nets a rule of twice the spacing on every layer. With every third M6 track
# reserved, each free track lies one pitch from a reserved one, so any on-grid M6 shape stands exactly the
# layer's spacing (32 nm) from a reserved track: no M6 shape of such a net can keep the rule's 64 nm. Those
# nets reach M6 only in the landings of vias between M5 and M7.
faulty = {}
for net in block.getNets():
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    if rule is None or wire is None:
        continue
    layer_rule = rule.getLayerRule(m6)
    if layer_rule is None:
        continue
    close = sorted({(box, gap) for box, gap in ((box, gap_to_band(box)) for box in m6_boxes(wire, m6))
                    if gap is not None and gap < layer_rule.getSpacing()})
    if close:
        faulty[net.getName()] = (net, rule, close)
print(f"[INFO RESERVED SPACING] nets whose rule asks more M6 spacing than a reserved track leaves: {len(faulty)}")
units = block.getDbUnitsPerMicron()
for name, (net, rule, close) in sorted(faulty.items()):
    for box, gap in close:
        print(f"[INFO RESERVED SPACING]   {name} ({rule.getName()}, {rule.getLayerRule(m6).getSpacing()} nm on M6): M6 at "
              f"x {box[0] / units:.3f} to {box[2] / units:.3f}, y {box[1] / units:.3f} to "
              f"{box[3] / units:.3f} um stands {gap} nm from a reserved track")
sys.exit(1 if faulty else 0)
