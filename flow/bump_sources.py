# Sign-off supply sources of the top: each bump's pad on the M7 straps below it
#
# Usage: openroad -python bump_sources.py TOP.odb
# Prints the power.sources lines of signoff/rre_top.toml.
import sys

import odb

# Bumps in four rows of five a rail. In each row the two rails alternate
# 25 um apart, and the next row swaps them, so that each rail's bumps form
# a staggered lattice about 50 um apart. One column stands over the strip's
# SRAMs, because their current crossed 23 um of M6 from the nearest bump
# and read the top's worst drop, and it then meets both rails in turn.
# The rows run through the middles of the two slice rows and of the channel
# between them, and the last lies under the north edge.
PITCH = 50.0
COLUMNS = 5
PAD = 16.0
STEP = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
if not srams:
    raise SystemExit("bump_sources: no SRAM in the strip")
x_first = sum((box.xMin() + box.xMax()) / 2 for box in srams) / len(srams) / dbu
slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "rre_slice"]
middles = sorted({(box.yMin() + box.yMax()) / 2 / dbu for box in slices})
if len(middles) != 2:
    raise SystemExit(f"bump_sources: slice rows at {middles}, not two")
strap_top = min(max(wire.yMax() for swire in block.findNet(name).getSWires() for wire in swire.getWires()
                    if not wire.isVia() and wire.getTechLayer().getName() == "M7") for name in ("VDD", "VSS"))
rows = [middles[0], sum(middles) / 2, middles[1], strap_top / dbu - PAD / 2 - 0.1]
BUMPS = {"VDD": [], "VSS": []}
for row, y in enumerate(rows):
    swap = row % 2 == 1
    for column in range(COLUMNS):
        on = round(x_first + column * PITCH, 3)
        beside = round(x_first - PITCH / 2 + column * PITCH, 3)
        BUMPS["VSS" if swap else "VDD"].append((on, round(y, 3)))
        BUMPS["VDD" if swap else "VSS"].append((beside, round(y, 3)))

for name, bumps in BUMPS.items():
    straps = []
    for swire in block.findNet(name).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                straps.append((wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu))
    points = []
    for bump_x, bump_y in bumps:
        under = [s for s in straps if abs((s[0] + s[2]) / 2 - bump_x) <= PAD / 2 and s[1] <= bump_y - PAD / 2
                 and s[3] >= bump_y + PAD / 2]
        if not under:
            raise SystemExit(f"bump_sources: no {name} strap under the bump at {bump_x} {bump_y}")
        for x0, _, x1, _ in sorted(set(under)):
            count = int(PAD / STEP)
            for index in range(count + 1):
                y = bump_y - PAD / 2 + index * STEP
                points.append(f'["M7", {round((x0 + x1) / 2, 3)}, {round(y, 3)}]')
    print(f"power.sources.{name} = [{', '.join(points)}]")
