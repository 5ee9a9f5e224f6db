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
parser.add_argument("--box", action="append", default=[],
                    help="x1,y1,x2,y2 in um: check only the tiles that touch this box (repeatable)")
parser.add_argument("--without", help="master whose instances are left out (a block checked on its own)")
parser.add_argument("--draw", choices=["wire", "obstruction"], default="wire",
                    help="a chip wire as the wire of a net of its own, or as the routing obstruction of the flow")
parser.add_argument("--expect", type=int, help="exit 0 only if exactly this many markers name the chip wires")
args = parser.parse_args()

NET = "CHIP_M6_TRACKS"


def stop(message):
    print(f"[ERROR CHIP WIRES] {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
m6 = block.getTech().findLayer("M6")
units = block.getDbUnitsPerMicron()

# RESERVED TRACKS
# The flow's obstructions stand for the chip's wires; they are replaced by drawn wires of the layer's
# minimum width on every reserved track.
obstructions = [obstruction for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer() == m6]
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
print(f"[INFO CHIP WIRES] M6 obstructions removed: {len(obstructions)}")

left_out = []
if args.without:
    for instance in list(block.getInsts()):
        if instance.getMaster().getName() == args.without:
            box = instance.getBBox()
            left_out.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            odb.dbInst_destroy(instance)
    if not left_out:
        stop(f"no instance of {args.without}")
    print(f"[INFO CHIP WIRES] instances of {args.without} left out: {len(left_out)}")

die = block.getDieArea()
half_width = m6.getWidth() // 2
tracks = [y for y in block.findTrackGrid(m6).getGridY() if (y - 16 - die.yMin()) % 192 == 0]
if not tracks:
    stop("no M6 track matches the reservation")
net = odb.dbNet_create(block, NET)
net.setSpecial()
net.setSigType("SIGNAL")
print(f"[INFO CHIP WIRES] reserved tracks: {len(tracks)}, y {tracks[0] / units:.3f} to {tracks[-1] / units:.3f} um")

# ROUTER CHECK
# The checker runs tile by tile: over a whole block, with wires across it, it takes tens of GB. In each tile
# the chip wires run a little past the area checked, whose margin is left out of the count, since the
# checker reports false markers at the edges of the area that it is given and the wires' ends lie there.
step = int(args.tile * units)
margin = int(args.margin * units)
areas = [[int(float(value) * units) for value in box.split(",")] for box in args.box]
pattern = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n.*?bbox = \((.*?)\) - \((.*?)\) on Layer (\S+)", re.S)
markers = []
drawn = []
tiles = 0
for x in range(die.xMin(), die.xMax(), step):
    for y in range(die.yMin(), die.yMax(), step):
        core = (x, y, min(x + step, die.xMax()), min(y + step, die.yMax()))
        if areas and not any(core[0] < area[2] and core[2] > area[0] and core[1] < area[3] and core[3] > area[1]
                             for area in areas):
            continue
        # A tile wholly inside a block that was left out holds none of the top's M6.
        if any(area[0] <= core[0] and core[2] <= area[2] and area[1] <= core[1] and core[3] <= area[3]
               for area in left_out):
            continue
        box = (core[0] - margin, core[1] - margin, core[2] + margin, core[3] + margin)
        net.destroySWires()
        for obstruction in drawn:
            odb.dbObstruction_destroy(obstruction)
        drawn = []
        wires = odb.dbSWire_create(net, "ROUTED")
        for track in tracks:
            if box[1] - margin <= track <= box[3] + margin:
                left, right = max(die.xMin(), box[0] - margin), min(die.xMax(), box[2] + margin)
                if args.draw == "wire":
                    odb.dbSBox_create(wires, m6, left, track - half_width, right, track + half_width, "NONE")
                else:
                    drawn.append(odb.dbObstruction_create(block, m6, left, track - half_width, right,
                                                          track + half_width))
        report = f"{args.report}.tile"
        design.evalTclString(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {report}")
        text = open(report).read()
        found = pattern.findall(text)
        if text.count("violation type") != len(found):
            stop(f"{report}: {text.count('violation type')} markers, {len(found)} read")
        for kind, sources, low, high, layer in found:
            (x1, y1), (x2, y2) = ([float(value) for value in corner.split(",")] for corner in (low, high))
            centre = ((x1 + x2) / 2 * units, (y1 + y2) / 2 * units)
            if core[0] <= centre[0] < core[2] and core[1] <= centre[1] < core[3]:
                markers.append((kind, " ".join(sources.split()), low.strip(), high.strip(), layer))
        tiles += 1
if tiles == 0:
    stop("no tile checked")
with open(args.report, "w") as listing:
    listing.writelines(f"{kind} | {layer} | ({low}) - ({high}) | {sources}\n"
                       for kind, sources, low, high, layer in markers)

# A marker against a drawn chip wire names its net; one against an obstruction names the obstruction.
touching = [marker for marker in markers if (NET if args.draw == "wire" else "obstruction") in marker[1]]
print(f"[INFO CHIP WIRES] router markers in {tiles} tiles of {args.tile:g} um: {len(markers)}, "
      f"of which {len(touching)} name the chip wires")
for kind, sources, low, high, layer in touching[:20]:
    print(f"[INFO CHIP WIRES]   {kind} on {layer} at ({low}) - ({high}): {sources}")
if args.expect is not None:
    if len(touching) != args.expect:
        stop(f"{len(touching)} markers name the chip wires, {args.expect} expected")
    print(f"[INFO CHIP WIRES] chip wires: {len(touching)} router markers, as expected")
elif touching:
    stop(f"{len(touching)} markers between the chip wires and the layout")
else:
    print("[INFO CHIP WIRES] chip wires: no router marker")
