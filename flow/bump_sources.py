# Sign-off supply sources of the top: each bump's pad on the M7 straps below it
#
# Usage: openroad -python bump_sources.py TOP.odb
# Prints the power.sources lines of signoff/rre_top.toml.
import sys

import odb

# Bump centres, about 50 um apart on each rail, and the pad's width
BUMPS = {
    "VDD": [(26.432, 32.0), (83.888, 32.0), (127.088, 32.0), (181.952, 32.0), (225.152, 32.0),
            (26.432, 82.0), (80.432, 82.0), (123.632, 82.0), (177.632, 82.0), (220.832, 82.0),
            (26.432, 132.0), (83.888, 132.0), (127.088, 132.0), (181.952, 132.0), (225.152, 132.0)],
    "VSS": [(25.76, 32.0), (83.216, 32.0), (126.416, 32.0), (181.28, 32.0), (224.48, 32.0),
            (25.76, 82.0), (79.76, 82.0), (122.96, 82.0), (176.96, 82.0), (220.16, 82.0),
            (25.76, 132.0), (83.216, 132.0), (126.416, 132.0), (181.28, 132.0), (224.48, 132.0)],
}
PAD = 16.0
STEP = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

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
