# Bad input for the window check: a copy of the slice's GDS with two M2 boxes
# 5 nm apart in the middle of one window and no tap cell in its west 70 um, and
# a copy of the slice's sign-off run that names the copy's digest, run as:
# $PYTHON_EXE checks/drc_cover_break.py SLICE.gds SIGNOFF_RUN COLUMN ROW BROKEN.gds SIGNOFF_COPY
import hashlib
import json
import math
import shutil
import sys
from pathlib import Path

import klayout.db as db

if len(sys.argv) != 7:
    raise SystemExit("drc_cover_break: usage drc_cover_break.py SLICE.gds SIGNOFF_RUN COLUMN ROW BROKEN.gds SIGNOFF_COPY")
source, run, column, row, broken, copy = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]), \
    sys.argv[5], Path(sys.argv[6])

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
die = top.dbbox()
# The same grid as checks/drc_windows.py
width = die.width() / math.ceil(die.width() / 10.0 - 1e-9)
height = die.height() / math.ceil(die.height() / 10.0 - 1e-9)
x = die.left + (column + 0.5) * width
y = die.bottom + (row + 0.5) * height
metal = layout.layer(20, 0)
top.shapes(metal).insert(db.DBox(x, y, x + 0.1, y + 0.1))
top.shapes(metal).insert(db.DBox(x + 0.105, y, x + 0.205, y + 0.1))
taps = [instance for instance in top.each_inst()
        if instance.cell.name.startswith("TAPCELL") and instance.dbbox().left < die.left + 70.0]
for instance in taps:
    instance.delete()
layout.write(broken)
print(f"drc_cover_break: M2 boxes 5 nm apart at ({x:.3f} {y:.3f}) in {top.name}, window x{column}y{row}; "
      f"{len(taps)} tap cells taken out west of {die.left + 70.0:.1f} um")

report = json.loads((run / "report.json").read_text())
digest = hashlib.sha256(Path(broken).read_bytes()).hexdigest()
# The copy stands where sign-off read the slice's GDS.
report["inputs"] = {(broken if Path(key).resolve() == Path(source).resolve() else key):
                    (digest if Path(key).resolve() == Path(source).resolve() else value)
                    for key, value in report["inputs"].items()}
if broken not in report["inputs"]:
    raise SystemExit(f"drc_cover_break: {run} did not read {source}")
(copy / "drc").mkdir(parents=True, exist_ok=True)
(copy / "report.json").write_text(json.dumps(report))
shutil.copy(run / "drc" / "violations.txt", copy / "drc" / "violations.txt")
for cut in (run / "drc").glob("window*.gds"):
    (copy / "drc" / cut.name).symlink_to(cut.resolve())
