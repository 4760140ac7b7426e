# Bad input for the layer compare: one cell of the top cell moved by a site, run as:
# $PYTHON_EXE checks/gds_break.py INPUT.gds OUTPUT.gds [MASTER]
import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    raise SystemExit("gds_break: usage gds_break.py INPUT OUTPUT [MASTER]")
master = sys.argv[3] if len(sys.argv) == 4 else "NAND2x1_ASAP7_75t_R"
SITE_UM = 0.054

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
cell = layout.cell(master)
if cell is None:
    raise SystemExit(f"gds_break: no cell {master} in {sys.argv[1]}")

instances = sorted((inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()),
                   key=lambda inst: (inst.trans.disp.x, inst.trans.disp.y))
if not instances:
    raise SystemExit(f"gds_break: {top.name} places no {master}")
moved = instances[0]
before = moved.dcplx_trans
moved.transform(db.DTrans(SITE_UM, 0))
print(f"gds_break: {master} at {before} moved to {moved.dcplx_trans}")

layout.write(sys.argv[2])
