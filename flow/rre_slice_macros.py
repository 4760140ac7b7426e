# Slice macros in one row along the south core edge, pins toward the logic
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def macro(name):
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().isBlock():
        raise SystemExit(f"macros: no macro {name}")
    return inst


def place(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def microns(value):
    return int(round(float(value) * dbu))


bitmap_lo = macro("u_bitmap_lo/u_macro")
bitmap_hi = macro("u_bitmap_hi/u_macro")
context = macro("u_context/u_macro")
width = bitmap_hi.getMaster().getWidth()
height = bitmap_hi.getMaster().getHeight()

# The high half sits in the south-east corner with its pins facing west.
# The low half is mirrored, so both pin columns face the merge, bypass
# and retire logic that runs between them.
place(bitmap_hi, "R0", core.xMax() - width, core.yMin())
gap = microns(os.environ["BITMAP_GAP"])
place(bitmap_lo, "MY", core.xMax() - 2 * width - gap, core.yMin())

# Context on the south edge too, west of the bitmap column, facing the host
# address adder and the sweep. With it on the north edge, every wire across
# the slice had to pass between its corner and the top of the low bitmap
# half, where the router left all its markers. In one row along the south
# edge the three leave the north half free for wires across. Its pins land
# on M4 tracks, so its row is chosen on the 48 nm grid as well.
row_height = block.getRows()[0].getSite().getHeight()
m4_pitch = db.getTech().findLayer("M4").getPitch()
context_gap = microns(os.environ["CONTEXT_GAP"])
y = core.yMin()
while (y - core.yMin()) % row_height or (y % m4_pitch):
    y += 1
place(context, "R0", bitmap_lo.getBBox().xMin() - context_gap - width, y)

# Halos as placement blockages
halo = microns(os.environ["MACRO_HALO"])
for inst in (bitmap_lo, bitmap_hi, context):
    box = inst.getBBox()
    blockage = odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                                     min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
    print(f"macros: {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

odb.write_db(db, os.environ["OUTPUT"])
