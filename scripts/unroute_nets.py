"""Copy of a routed database with the wires of the listed nets removed.

openroad -python scripts/unroute_nets.py SOURCE.odb NETS.txt TARGET.odb
"""
import sys

import odb

source, listing, target = sys.argv[1:4]
names = open(listing).read().split()
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"unroute_nets: FAIL {name} is not in {source}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
odb.write_db(db, target)
print(f"unroute_nets: {len(names)} nets unrouted in {target}")
