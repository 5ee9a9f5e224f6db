import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--tile", type=float, default=20.0, help="tile side in um")
parser.add_argument("--margin", type=float, default=1.0, help="margin checked around each tile, in um")
parser.add_argument("--without", help="master whose instances are left out (a block checked on its own)")
args = parser.parse_args()

NET = "CHIP_M6_TRACKS"


def stop(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
m6 = block.getTech().findLayer("M6")

# RESERVED TRACKS
# The flow's obstructions stand for the chip's wires; they are replaced by drawn wires of the layer's
# minimum width, one on each reserved track across the whole die.
obstructions = [obstruction for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer() == m6]
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
print(f"[INFO ECO] M6 obstructions removed: {len(obstructions)}")

left_out = 0
if args.without:
    for instance in list(block.getInsts()):
        if instance.getMaster().getName() == args.without:
            odb.dbInst_destroy(instance)
            left_out += 1
    if left_out == 0:
        stop(f"no instance of {args.without}")
    print(f"[INFO ECO] instances of {args.without} left out: {left_out}")

die = block.getDieArea()
grid = block.findTrackGrid(m6)
half_width = m6.getWidth() // 2
tracks = [y for y in grid.getGridY() if (y - 16 - die.yMin()) % 192 == 0]
if not tracks:
    stop("no M6 track matches the reservation")
net = odb.dbNet_create(block, NET)
net.setSpecial()
net.setSigType("SIGNAL")
wires = odb.dbSWire_create(net, "ROUTED")
for y in tracks:
    odb.dbSBox_create(wires, m6, die.xMin(), y - half_width, die.xMax(), y + half_width, "NONE")
print(f"[INFO ECO] chip wires drawn: {len(tracks)}, y {tracks[0]} to {tracks[-1]} nm")

# ROUTER CHECK
# The checker runs tile by tile, since one run over a whole block takes tens of GB. Each tile is checked with
# a margin around it, and a marker counts in the tile that holds its centre: the checker also reports false
# markers at the edges of the area that it is given.
step = int(args.tile * block.getDbUnitsPerMicron())
margin = int(args.margin * block.getDbUnitsPerMicron())
pattern = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n.*?bbox = \((.*?)\) - \((.*?)\) on Layer (\S+)", re.S)
markers = []
tiles = 0
for x in range(die.xMin(), die.xMax(), step):
    for y in range(die.yMin(), die.yMax(), step):
        core = (x, y, min(x + step, die.xMax()), min(y + step, die.yMax()))
        box = (core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin)
        report = f"{args.report}.tile"
        design.evalTclString(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {report}")
        text = open(report).read()
        found = pattern.findall(text)
        if text.count("violation type") != len(found):
            stop(f"{report}: {text.count('violation type')} markers, {len(found)} read")
        for kind, sources, low, high, layer in found:
            (x1, y1), (x2, y2) = ([float(value) for value in corner.split(",")] for corner in (low, high))
            centre = ((x1 + x2) / 2 * block.getDbUnitsPerMicron(), (y1 + y2) / 2 * block.getDbUnitsPerMicron())
            if core[0] <= centre[0] < core[2] and core[1] <= centre[1] < core[3]:
                markers.append((kind, " ".join(sources.split()), low.strip(), high.strip(), layer))
        tiles += 1
with open(args.report, "w") as listing:
    listing.writelines(f"{kind} | {layer} | ({low}) - ({high}) | {sources}\n" for kind, sources, low, high, layer in markers)

touching = [marker for marker in markers if NET in marker[1]]
print(f"[INFO ECO] router markers in {tiles} tiles: {len(markers)}, of which {len(touching)} name the chip wires")
for kind, sources, low, high, layer in touching[:20]:
    print(f"[INFO ECO]   {kind} on {layer} at ({low}) - ({high}): {sources}")
if touching:
    stop(f"{len(touching)} markers between the chip wires and the layout")
print("[INFO ECO] chip wires: no router marker")
