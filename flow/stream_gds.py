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

# Pins on the drawing datatype too
# The DEF reader puts a pin only on its metal's pin datatype, and a mask is
# made from the drawing one. A wire that ends on the pin, from the level
# above or from inside, must meet metal there.
PIN_DATATYPE = 251
pins = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    shapes = pya.Region(top.shapes(index))
    drawing = layout.find_layer(info.layer, 0)
    if drawing is None:
        drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(shapes)
    pins += shapes.count()
print(f"stream: {pins} pin shapes put on their metal's drawing datatype")


def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text.string, str(shape.text.trans))
    return str(shape.polygon)


# The DEF's routing repeats some patch rectangles, and a pin can lie exactly
# on a wire, so a shape that stands twice in the level's cell goes once.
doubles = 0
for index in layout.layer_indexes():
    seen = set()
    doomed = []
    for shape in top.shapes(index).each():
        key = shape_key(shape)
        if key in seen:
            doomed.append(shape)
        seen.add(key)
    for shape in doomed:
        top.shapes(index).erase(shape)
    doubles += len(doomed)
print(f"stream: {doubles} shapes that stood twice in {design} written once")

# Cells from LEF are emptied and filled from the GDS files. Via cells stay.
macros = set()
for lef in lefs.split():
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()


def same_cell(mine, theirs):
    """Whether two cells hold the same shapes and instances, layer by layer."""
    for index in theirs.layout().layer_indexes():
        info = theirs.layout().get_info(index)
        here = mine.layout().find_layer(info.layer, info.datatype)
        other = pya.Region(theirs.shapes(index))
        own = pya.Region(mine.shapes(here)) if here is not None else pya.Region()
        if not (own ^ other).is_empty():
            return False
    return placements(mine) == placements(theirs)


def placements(cell):
    return sorted((cell.layout().cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in cell.each_inst())


# A block's GDS carries its own copy of every kit cell and via cell that it
# uses. The default reader adds such a copy's shapes to the cell already in
# the layout, which doubles every shape, so a cell that already has its
# layout is skipped, after a check that the block's copy is the same. The
# emptied cells are ghost cells while they wait, since the reader fills a
# ghost cell in every mode.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files.split():
    block = pya.Layout()
    block.read(gds)
    for theirs in block.each_cell():
        mine = layout.cell(theirs.name)
        if mine is None or mine.is_empty() or theirs.is_empty():
            continue
        if not same_cell(mine, theirs):
            raise SystemExit(f"stream: {gds} has a cell {theirs.name} that differs from the one in the layout")
    for cell in layout.each_cell():
        cell.ghost_cell = cell.cell_index() != top.cell_index() and cell.name in macros and cell.is_empty()
    layout.read(gds, options)
for cell in layout.each_cell():
    cell.ghost_cell = False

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

# No cell twice, and no date in the header, so the same layout gives the same bytes
names = [cell.name for cell in result.each_cell()]
twice = sorted(name for name in names if "$" in name)
if len(set(names)) != len(names) or twice:
    raise SystemExit(f"stream: cells named twice in {gds_file}: {twice[:3]}")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"stream: {gds_file} written")
