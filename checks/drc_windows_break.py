# Bad input for the window check: a cut with a box added in two opposite corners of the die, run as:
# $PYTHON_EXE checks/drc_windows_break.py CUT.gds OUTPUT.gds
import sys

import klayout.db as db

if len(sys.argv) != 3:
    raise SystemExit("drc_windows_break: usage drc_windows_break.py CUT OUTPUT")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
die = top.dbbox()
metal = layout.layer(20, 0)

# No window enlarged by 0.6 um reaches both corners of a die wider and taller than 11.2 um.
for x, y in ((die.left + 1, die.bottom + 1), (die.right - 1.1, die.top - 1.1)):
    top.shapes(metal).insert(db.DBox(x, y, x + 0.1, y + 0.1))
print(f"drc_windows_break: M2 boxes at the corners of {top.name}'s die {die}")

layout.write(sys.argv[2])
