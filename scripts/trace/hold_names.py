"""Names of the hold buffers (instances named hold*) in a database, one a line.

openroad -python hold_names.py DB OUT
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
names = sorted(i.getName() for i in db.getChip().getBlock().getInsts() if i.getName().startswith("hold"))
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in names))
print(f"{len(names)} hold buffers in {sys.argv[1]}")
