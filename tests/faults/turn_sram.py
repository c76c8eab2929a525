# Deliberate test fault: a turned SRAM and a moved port

import sys

import odb

source, target = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn the first SRAM by 90 degrees
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("RM_IHPSG13"):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R90")
        print(f"fault: turned {inst.getName()}")
        break

odb.write_db(db, target)
