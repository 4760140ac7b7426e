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

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds_file)
print(f"stream: {gds_file} written")
