# Bad input for the whole-die DRC check: the slice clipped round its
# south-west window, with two M2 boxes 5 nm apart in its top cell, and a copy
# of the slice's sign-off run that names the clip's digest, run as:
# $PYTHON_EXE checks/drc_die_break.py SLICE.gds SIGNOFF_RUN CLIP.gds SIGNOFF_COPY
import hashlib
import json
import shutil
import sys
from pathlib import Path

import klayout.db as db

if len(sys.argv) != 5:
    raise SystemExit("drc_die_break: usage drc_die_break.py SLICE.gds SIGNOFF_RUN CLIP.gds SIGNOFF_COPY")
source, run, clip, copy = sys.argv[1], Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
name = top.name
die = top.dbbox()
window = db.DBox(die.left, die.bottom, die.left + 12.0, die.bottom + 12.0)
clipped = layout.cell(layout.clip(top.cell_index(), window))
top.name = name + "_whole"
clipped.name = name

metal = layout.layer(20, 0)
x, y = die.left + 5.0, die.bottom + 5.0
clipped.shapes(metal).insert(db.DBox(x, y, x + 0.1, y + 0.1))
clipped.shapes(metal).insert(db.DBox(x + 0.105, y, x + 0.205, y + 0.1))
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(clip, options)
print(f"drc_die_break: {name} clipped to {window}, M2 boxes 5 nm apart at ({x:.3f} {y:.3f})")

report = json.loads((run / "report.json").read_text())
digest = hashlib.sha256(Path(clip).read_bytes()).hexdigest()
report["inputs"] = {key: (digest if key.endswith(".gds") else value) for key, value in report["inputs"].items()}
(copy / "drc").mkdir(parents=True, exist_ok=True)
(copy / "report.json").write_text(json.dumps(report))
shutil.copy(run / "drc" / "violations.txt", copy / "drc" / "violations.txt")
