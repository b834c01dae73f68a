import collections
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: decap_counts.py DATABASE")

design = Design(Tech())
design.readDb(sys.argv[1])
counts = collections.Counter(inst.getMaster().getName() for inst in design.getBlock().getInsts()
                             if inst.getMaster().getName().startswith("DECAP"))
for master, count in sorted(counts.items()):
    print(master, count)
if not counts:
    print("# no decap cell")
