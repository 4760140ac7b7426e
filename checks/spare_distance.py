# Distance from the covered logic to the nearest free spare of each type, run as:
# openroad -python checks/spare_distance.py ODB, with SPARE_LOGIC, SPARE_SKIP, SPARE_CELLS and SPARE_REACH_UM set
import fnmatch
import math
import os
import re
import sys

import numpy
import odb

if len(sys.argv) != 2:
    raise SystemExit("spare_distance: usage spare_distance.py ODB")
for name in ("SPARE_LOGIC", "SPARE_SKIP", "SPARE_CELLS", "SPARE_REACH_UM"):
    if not os.environ.get(name, "").strip():
        raise SystemExit(f"spare_distance: {name} is not set")

if not os.path.isfile(sys.argv[1]):
    raise SystemExit(f"spare_distance: no database {sys.argv[1]}")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    raise SystemExit(f"spare_distance: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
reach = float(os.environ["SPARE_REACH_UM"])


def plain_name(inst):
    return inst.getName().replace("\\", "")


def cell_type(master_name):
    found = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", master_name)
    return found.group(0).lower() if found else None


def is_placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "LEGAL", "FIRM", "LOCKED", "COVER")


# Covered logic, by the same instance patterns as the spare stage, without
# the buffers that placement repair adds
repair_buffer = re.compile(os.environ["SPARE_SKIP"])
logic = []
for pattern in os.environ["SPARE_LOGIC"].split():
    found = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(plain_name(inst), pattern)
             and not repair_buffer.fullmatch(plain_name(inst).split("/")[-1])]
    if not found:
        raise SystemExit(f"spare_distance: no instance matches {pattern}")
    logic.extend(found)
unplaced = [inst for inst in logic if not is_placed(inst)]
if unplaced:
    raise SystemExit(f"spare_distance: {len(unplaced)} logic cells are not placed, first {plain_name(unplaced[0])}")

# Sample points over every covered cell, no more than a row height apart
step = 0.27 * dbu
samples = []
owners = []
for index, inst in enumerate(logic):
    box = inst.getBBox()
    for x in numpy.linspace(box.xMin(), box.xMax(), math.ceil((box.xMax() - box.xMin()) / step) + 1):
        for y in numpy.linspace(box.yMin(), box.yMax(), math.ceil((box.yMax() - box.yMin()) / step) + 1):
            samples.append((x / dbu, y / dbu))
            owners.append(index)
points = numpy.array(samples)


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def free(inst):
    """A spare an ECO can still take: gate output open, flop data tied."""
    if inst.getMaster().isSequential():
        return tied(inst.findITerm("D"))
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
            return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return all(tied(iterm) for iterm in inputs)


# Spares by type
wanted = [cell_type(name) for name in os.environ["SPARE_CELLS"].split()]
if None in wanted:
    raise SystemExit("spare_distance: a name in SPARE_CELLS is not a kit cell name")
spares = {label: [] for label in wanted}
used = {label: 0 for label in wanted}
for inst in block.getInsts():
    label = cell_type(inst.getMaster().getName())
    if not plain_name(inst).startswith("spare_") or label not in spares:
        continue
    if not is_placed(inst):
        raise SystemExit(f"spare_distance: spare {plain_name(inst)} is not placed")
    if free(inst):
        box = inst.getBBox()
        spares[label].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    else:
        used[label] += 1
if not any(spares.values()):
    raise SystemExit("spare_distance: no free spare cells found")

print(f"spare_distance: {len(logic)} logic cells, {len(points)} points, limit {reach:.1f} um")
print(f"{'type':8} {'free':>5} {'used':>5} {'worst_um':>9}  {'at_um':>15}  cell")
failures = []
for label in wanted:
    if not spares[label]:
        print(f"{label:8} {0:5d} {used[label]:5d} {'none':>9}")
        failures.append(f"no free {label} spare")
        continue
    centres = numpy.array(spares[label])
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = numpy.abs(chunk[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest[start:start + 4096] = distance.min(axis=1)
    worst = int(nearest.argmax())
    x, y = points[worst]
    print(f"{label:8} {len(centres):5d} {used[label]:5d} {nearest[worst]:9.2f}  "
          f"{x:7.2f} {y:7.2f}  {plain_name(logic[owners[worst]])}")
    if nearest[worst] > reach:
        failures.append(f"{label} is {nearest[worst]:.2f} um from {plain_name(logic[owners[worst]])}, above {reach:.1f} um")

for failure in failures:
    print(f"spare_distance: FAIL {failure}")
if failures:
    sys.exit(1)
print("spare_distance: PASS")
