# Spare-cell clusters on a grid over the logic that later steppings patch
import collections
import fnmatch
import math
import os
import re

import numpy
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def microns(value):
    return int(round(float(value) * dbu))


def plain_name(inst):
    return inst.getName().replace("\\", "")


if any(plain_name(inst).startswith("spare_") for inst in block.getInsts()):
    raise SystemExit("spares: the input already holds spare cells")

# Cell types, one of each per cluster
types = []
for name in os.environ["SPARE_CELLS"].split():
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"spares: no master {name}")
    label = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", name).group(0).lower()
    types.append((label, master))
tie_name, tie_pin = os.environ["SPARE_TIE"].split()
tie_master = db.findMaster(tie_name)
if tie_master is None:
    raise SystemExit(f"spares: no master {tie_name}")
tie_label = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", tie_name).group(0).lower()

clock = block.findBTerm(os.environ["SPARE_CLOCK"])
scan_enable = block.findBTerm(os.environ["SPARE_SCAN_ENABLE"])
if clock is None or clock.getNet() is None or scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("spares: clock or scan enable port missing or unconnected")

# Logic to cover, by instance name. Buffers that placement repair puts on
# long nets are left out, since an ECO never patches them.
patterns = os.environ["SPARE_LOGIC"].split()
repair_buffer = re.compile(os.environ["SPARE_SKIP"])
logic = []
for pattern in patterns:
    found = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(plain_name(inst), pattern)
             and not repair_buffer.fullmatch(plain_name(inst).split("/")[-1])]
    if not found:
        raise SystemExit(f"spares: no instance matches {pattern}")
    print(f"spares: {pattern} {len(found)} cells")
    logic.extend(found)

# Macros and their halos hold no rows
halo = microns(os.environ["MACRO_HALO"])
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def inside(x, y, box, margin_x, margin_y):
    return box[0] - margin_x < x < box[2] + margin_x and box[1] - margin_y < y < box[3] + margin_y


def off_keepouts(x, y, margin_x, margin_y):
    """A point on a macro or its halo moves to the nearest free spot, which
    is the macro's edge or the gap between two macros."""
    if not any(inside(x, y, box, margin_x, margin_y) for box in keepouts):
        return (x, y), False
    step = block.getRows()[0].getSite().getHeight()
    for radius in (microns(20), microns(80), max(core.dx(), core.dy())):
        xs, ys = numpy.meshgrid(numpy.arange(x - radius, x + radius + 1, step), numpy.arange(y - radius, y + radius + 1, step))
        free = (xs >= core.xMin() + margin_x) & (xs <= core.xMax() - margin_x)
        free &= (ys >= core.yMin() + margin_y) & (ys <= core.yMax() - margin_y)
        for box in keepouts:
            free &= ~((xs > box[0] - margin_x) & (xs < box[2] + margin_x) & (ys > box[1] - margin_y) & (ys < box[3] + margin_y))
        if free.any():
            distance = numpy.where(free, numpy.abs(xs - x) + numpy.abs(ys - y), numpy.inf)
            nearest = numpy.unravel_index(distance.argmin(), distance.shape)
            return (int(xs[nearest]), int(ys[nearest])), True
    raise SystemExit(f"spares: no free spot near {x / dbu:.2f} {y / dbu:.2f}")


# Global placement leaves some cells on the macros, and legalisation takes
# them to the nearest free rows, so the grid sees them at the macro's edge.
boxes = []
on_macros = 0
for inst in logic:
    box = inst.getBBox()
    (x, y), shifted = off_keepouts((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, 0, 0)
    if shifted:
        on_macros += 1
        boxes.append((x, y, x, y))
    else:
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"spares: {len(logic)} logic cells, {on_macros} of them on macros")


def master_area(master):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


# Cell count from the area rule
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
        continue
    cell_area += master_area(master)
cluster_area = sum(master_area(master) for _, master in types) + master_area(tie_master)
share = float(os.environ["SPARE_SHARE"])
needed = math.ceil(share / 100.0 * cell_area / cluster_area)

# Grid over the logic, no coarser than SPARE_PITCH
pitch = microns(os.environ["SPARE_PITCH"])
x0 = min(box[0] for box in boxes)
y0 = min(box[1] for box in boxes)
width = max(max(box[2] for box in boxes) - x0, 1)
height = max(max(box[3] for box in boxes) - y0, 1)
columns = math.ceil(width / pitch)
rows = math.ceil(height / pitch)
step_x = width / columns
step_y = height / rows
density = collections.Counter()
for box in boxes:
    first_i, last_i = (min(columns - 1, int((edge - x0) / step_x)) for edge in (box[0], box[2]))
    first_j, last_j = (min(rows - 1, int((edge - y0) / step_y)) for edge in (box[1], box[3]))
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            density[(i, j)] += 1

# Cluster shape: cells in a few rows, widest first into the shortest row
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
cluster_rows = [[] for _ in range(int(os.environ["SPARE_CLUSTER_ROWS"]))]
members = types + [(tie_label, tie_master)]
for label, master in sorted(members, key=lambda member: -member[1].getWidth()):
    shortest = min(cluster_rows, key=lambda row: sum(m.getWidth() for _, m in row))
    shortest.append((label, master))
cluster_width = max(sum(m.getWidth() for _, m in row) for row in cluster_rows)
cluster_height = len(cluster_rows) * row_height

sites = {}
dropped = 0


def settle(key, x, y):
    """Keep a cluster off the macros. One that lands within half a pitch of
    another is dropped, since both would serve the same logic and crowd the
    narrow gaps between macros."""
    global dropped
    (x, y), shifted = off_keepouts(int(x), int(y), cluster_width // 2, cluster_height // 2)
    x = max(core.xMin() + cluster_width // 2, min(core.xMax() - cluster_width // 2, x))
    y = max(core.yMin() + cluster_height // 2, min(core.yMax() - cluster_height // 2, y))
    if shifted and any(abs(x - other[0]) < step_x / 2 and abs(y - other[1]) < step_y / 2 for other in sites.values()):
        dropped += 1
        return
    sites[key] = (x, y, shifted)


# Every corner of a square that holds logic gets a cluster, indexed on the
# half-pitch lattice so that square centres can join it. Clusters on
# macros settle last.
corners = {}
for i in range(columns + 1):
    for j in range(rows + 1):
        if any((i - di, j - dj) in density for di in (0, 1) for dj in (0, 1)):
            corners[(2 * i, 2 * j)] = (x0 + i * step_x, y0 + j * step_y)
on_macro = {key: any(inside(x, y, box, cluster_width // 2, cluster_height // 2) for box in keepouts)
            for key, (x, y) in corners.items()}
for key, (x, y) in sorted(corners.items(), key=lambda item: (on_macro[item[0]], item[0])):
    settle(key, x, y)
grid_count = len(sites)

# The grid sets the count. When the area rule asks for more, the extra
# clusters go to the centres of the squares with the most logic, since a
# square's centre is its point farthest from the grid.
extra = needed - grid_count
if extra > len(density):
    raise SystemExit(f"spares: {needed} clusters do not fit the grid and its square centres, lower SPARE_PITCH")
for (i, j), _ in density.most_common(max(extra, 0)):
    settle((2 * i + 1, 2 * j + 1), x0 + (i + 0.5) * step_x, y0 + (j + 0.5) * step_y)

# Row segments by height, for snapping and orientation
segments = {}
for row in block.getRows():
    box = row.getBBox()
    segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
row_heights = sorted(segments)


def snap_span(x, y, width):
    """Nearest row at y and a site-aligned start for a span of width."""
    y = min(row_heights, key=lambda height: abs(height - y))
    low, high, orient = min(segments[y], key=lambda segment: max(segment[0] - x, x + width - segment[1], 0))
    x = max(low, min(high - width, x))
    x = low + (x - low) // site_width * site_width
    return x, y, orient


# Clusters
tie_nets = []
fixed = []
moved = 0
spare_area = 0.0
map_lines = []
for (column, row), (x, y, shifted) in sorted(sites.items()):
    moved += shifted
    prefix = f"spare_{column}_{row}"
    low = odb.dbNet_create(block, f"{prefix}_low")
    low.setSigType("SIGNAL")
    tie_nets.append(low)
    map_lines.append(f"{prefix} {x / dbu:.3f} {y / dbu:.3f}{' moved off a macro' if shifted else ''}")

    base_y = y - cluster_height // 2
    for index, cells in enumerate(cluster_rows):
        width = sum(master.getWidth() for _, master in cells)
        start, row_y, orient = snap_span(x - width // 2, base_y + index * row_height, width)
        for label, master in cells:
            inst = odb.dbInst_create(block, master, f"{prefix}_{label}")
            inst.setOrient(orient)
            inst.setLocation(start, row_y)
            inst.setPlacementStatus("PLACED")
            start += master.getWidth()
            spare_area += master_area(master)

            # Gate inputs and flop data on the tie cell. SI loops on the
            # flop's own QN, as the scan swap leaves every flop, until the
            # stitcher puts the flop on a chain.
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if label == tie_label:
                    if pin == tie_pin:
                        iterm.connect(low)
                elif pin == "CLK":
                    iterm.connect(clock.getNet())
                elif pin == "SE":
                    iterm.connect(scan_enable.getNet())
                elif pin == "SI":
                    loop = odb.dbNet_create(block, f"{prefix}_{label}_qn")
                    inst.findITerm("QN").connect(loop)
                    iterm.connect(loop)
                elif iterm.isInputSignal():
                    iterm.connect(low)
            if not master.isSequential():
                fixed.append(inst)
block.globalConnect(False, False)

# OpenDB refuses to rewire a dont_touch cell or net, so the flops stay
# free for the stitcher, and the ECO clears the mark on what it takes.
for inst in fixed:
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)

clusters = len(sites)
summary = [
    f"cell_area_um2 {cell_area:.1f}",
    f"cluster_area_um2 {cluster_area:.3f}",
    f"clusters_for_share {needed}",
    f"clusters_for_grid {grid_count}",
    f"clusters {clusters}",
    f"grid_pitch_um {step_x / dbu:.2f} {step_y / dbu:.2f}",
    f"moved_off_macros {moved}",
    f"dropped_beside_others {dropped}",
    f"spare_cells {clusters * len(members)}",
    f"spare_area_um2 {spare_area:.1f}",
    f"spare_share_pct {100.0 * spare_area / cell_area:.2f}",
]
with open(os.path.join(os.environ["REPORT_DIR"], "spares.txt"), "w") as report:
    report.write("\n".join(summary + map_lines) + "\n")
for line in summary:
    print(f"spares: {line}")

odb.write_db(db, os.environ["OUTPUT"])
