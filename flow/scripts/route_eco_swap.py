import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--swaps", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# THRESHOLD SWAPS
# The swaps are made in a database of its own, which no global router watches: in the flow's session the
# router drops the wires of every net on a swapped cell. The flavours share one layout, so the wires stay valid.
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
swapped = 0
for line in open(args.swaps):
    name, master_name = line.split()
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        raise SystemExit(f"route_eco_swap: no {name} or no {master_name}")
    if not inst.swapMaster(master):
        raise SystemExit(f"route_eco_swap: {name} does not take {master_name}")
    swapped += 1
odb.write_db(db, args.out)
print(f"route_eco_swap: {swapped} cells swapped")
