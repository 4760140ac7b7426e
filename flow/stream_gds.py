# GDS of a routed level: the DEF's wiring with the cells' own layout merged in
import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"stream: no cell {design} in {def_file}")

# Cells from LEF are emptied and filled from the GDS files. Via cells stay.
macros = set()
for lef in lefs.split():
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Every used cell needs a layout, apart from the allowed empty ones
allowed = re.compile(allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name in macros and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    raise SystemExit(f"stream: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

# Each block instance must cover the DEF's place for it. When the reader
# missed a block's LEF it made a dummy macro and put a mirrored slice a whole
# height below its place, so every block instance is checked against the
# DEF's location and orientation and the cell's own box.
blocks = set()
for lef in lefs.split():
    with open(lef) as text:
        blocks.update(re.findall(r"^\s*MACRO\s+(\S+)\s*\n(?:.*\n){0,4}?\s*CLASS\s+BLOCK", text.read(), re.M))
with open(def_file) as text:
    definition = text.read()
dbu_def = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition).group(1))
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", definition, re.M):
    if master in blocks:
        places.setdefault(master, []).append((int(x) / dbu_def, int(y) / dbu_def, orient))
rotations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "FN": pya.DTrans.M90, "FS": pya.DTrans.M0,
             "W": pya.DTrans.R90, "E": pya.DTrans.R270, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}
for master, wanted in places.items():
    cell = layout.cell(master)
    box = cell.dbbox()
    if box.empty():
        continue
    instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    if len(instances) != len(wanted):
        raise SystemExit(f"stream: {len(instances)} instances of {master} in the layout, {len(wanted)} in the DEF")
    targets = []
    for x, y, orient in wanted:
        turned = pya.DTrans(rotations[orient], 0, 0) * box
        targets.append((orient, pya.DTrans(rotations[orient], x - turned.left, y - turned.bottom)))
    for inst in instances:
        placed = pya.DCplxTrans(inst.dcplx_trans)
        if not any(placed == pya.DCplxTrans(target) for orient, target in targets):
            raise SystemExit(f"stream: a {master} stands at {placed}, at none of the DEF's places")
    print(f"stream: {len(instances)} {master} at their DEF places")

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds_file)
print(f"stream: {gds_file} written")
