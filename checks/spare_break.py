# Bad input for the spare-distance check: one type taken out of a block of clusters, SPARE_LOGIC set
import fnmatch
import os
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("spare_break: usage spare_break.py INPUT OUTPUT")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName().endswith("_nand2")]
if len(spares) < 2:
    raise SystemExit("spare_break: fewer than two NAND2 spares")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# The cluster with the most covered logic around it, and every other one
# within 15 um along each axis. A single cluster is not enough, because on a
# 12 um grid its neighbours mostly still reach its area within 15 um.
reach = 15 * block.getDbUnitsPerMicron()
logic = [centre(inst) for inst in block.getInsts()
         if any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in os.environ["SPARE_LOGIC"].split())]
if not logic:
    raise SystemExit("spare_break: no covered logic found")


def logic_near(inst):
    x, y = centre(inst)
    return sum(abs(x - logic_x) < reach and abs(y - logic_y) < reach for logic_x, logic_y in logic)


middle = max(spares, key=logic_near)
middle_x, middle_y = centre(middle)
hole = [inst for inst in spares if abs(centre(inst)[0] - middle_x) < reach and abs(centre(inst)[1] - middle_y) < reach]

for inst in hole:
    print(f"spare_break: removing {inst.getName()}")
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst_destroy(inst)
odb.write_db(db, sys.argv[2])
