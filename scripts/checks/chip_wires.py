import argparse
import re
import sys

import klayout.db as db

# M6 drawing in the platform's layer map
M6 = (60, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tracks", help="list of the drawn tracks' y in um, one a line")
args = parser.parse_args()


def stop(message):
    print(f"chip wires: {message}")
    sys.exit(1)


# DIE AND M6 TRACKS
# The die and the M6 track grid come from the layout's DEF; the reservation is every third track,
# y = 16 nm + k x 192 nm from the die origin, as the flow obstructs it.
header = ""
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            break
        header += line
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
grid = re.search(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6 ;", header, re.M)
if not (units and die and grid):
    stop(f"{args.def_file}: no units, die area or M6 track grid")
units = int(units.group(1))
x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
start, count, step = (int(value) for value in grid.groups())
reserved = [start + index * step for index in range(count) if (start + index * step - 16 - y_min) % 192 == 0]
if not reserved:
    stop("no M6 track matches the reservation")

# CHIP WIRES
# One wire of the layer's minimum width (32 nm) on each reserved track, across the whole die, in the top cell.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if layout.top_cells() != [top]:
    stop(f"{args.gds}: {len(layout.top_cells())} top cells")
scale = 1.0 / (layout.dbu * units)
if abs(scale - round(scale)) > 1e-9:
    stop(f"the DEF unit does not divide the GDS unit of {layout.dbu} um")
half_width = 16
shapes = top.shapes(layout.layer(*M6))
for y in reserved:
    box = db.Box(x_min, y - half_width, x_max, y + half_width)
    shapes.insert(box.transformed(db.ICplxTrans(scale)))
layout.write(args.out)
if args.tracks:
    with open(args.tracks, "w") as listing:
        listing.writelines(f"{y / units:.3f}\n" for y in reserved)
print(f"chip wires: {len(reserved)} M6 wires of 32 nm, x {x_min / units:.3f} to {x_max / units:.3f} um, "
      f"y {reserved[0] / units:.3f} to {reserved[-1] / units:.3f} um, into {args.out}")
