# Sign-off supply sources of the top: each bump's pad on the M7 straps below it
#
# Usage: openroad -python bump_sources.py TOP.odb
# Prints the power.sources lines of signoff/rre_top.toml.
import sys

import odb

# Bumps in three rows of five a rail, 50 um apart on each rail, with the
# VSS columns 25 um east of the VDD columns, centred on the die
PITCH = 50.0
COLUMNS = 5
ROWS = 3
PAD = 16.0
STEP = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x_first = (die.dx() / dbu - (COLUMNS - 1) * PITCH - PITCH / 2) / 2
y_first = (die.dy() / dbu - (ROWS - 1) * PITCH) / 2
BUMPS = {}
for name, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
    BUMPS[name] = [(round(x_first + shift + column * PITCH, 3), round(y_first + row * PITCH, 3))
                   for row in range(ROWS) for column in range(COLUMNS)]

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
