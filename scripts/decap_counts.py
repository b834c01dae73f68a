import collections
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: decap_counts.py DATABASE")

# read with odb alone: openroad.Design.readDb stopped on signal 11 on run 017's final database
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"decap_counts: {sys.argv[1]} could not be read")
block = database.getChip().getBlock()
counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                             if inst.getMaster().getName().startswith("DECAP"))
for master, count in sorted(counts.items()):
    print(master, count)
if not counts:
    print("# no decap cell")
