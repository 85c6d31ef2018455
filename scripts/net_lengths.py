# Routed wire length of every signal net (openroad -python -exit scripts/net_lengths.py DATABASE OUTPUT)
import sys

import odb

database, output = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
count = 0
with open(output, "w") as stream:
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        stream.write(f"{net.getName()}\t{wire.getLength() / units:.3f}\n")
        count += 1
if count == 0:
    sys.exit(f"{database} has no routed signal net")
