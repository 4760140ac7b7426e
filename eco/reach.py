# Reach of B in A's routed slice: every net the patch reads, and free spares of every type it needs near the patched logic
import fnmatch
import json
import math
import os
import re
import sys

import numpy
import odb

if len(sys.argv) != 3:
    raise SystemExit("reach: usage reach.py ODB PATCH")
for name in ("ECO_REACH_LOGIC", "SPARE_SKIP", "SPARE_REACH_UM"):
    if not os.environ.get(name, "").strip():
        raise SystemExit(f"reach: {name} is not set")
database_path, patch_path = sys.argv[1:]
if not os.path.isfile(database_path):
    raise SystemExit(f"reach: no database {database_path}")
if not os.path.isfile(patch_path):
    raise SystemExit(f"reach: no patch {patch_path}")
db = odb.dbDatabase.create()
if odb.read_db(db, database_path) is None or db.getChip() is None:
    raise SystemExit(f"reach: cannot read {database_path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
reach = float(os.environ["SPARE_REACH_UM"])
with open(patch_path) as stream:
    patch = json.load(stream)
if not patch.get("gates") and not patch.get("endpoints"):
    raise SystemExit("reach: the patch is empty")


def plain(name):
    return name.replace("\\", "")


def cell_type(master_name):
    found = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", master_name)
    return found.group(0).lower() if found else None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


nets = {plain(net.getName()): net for net in block.getNets()}
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
failures = []

def source_of(iterm):
    """The cell behind a chain of buffers, such as hold and repair buffers."""
    for _ in range(20):
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith(("BUF", "HB")):
            break
        inputs = [other for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None]
        drivers = [other for other in inputs[0].getNet().getITerms() if other.isOutputSignal()] if inputs else []
        if len(drivers) != 1:
            break
        iterm = drivers[0]
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


# Nets the cones read, each with one driver
print(f"reach: {len(patch['reads'])} nets of A read by B's cones")
print(f"{'net':24} {'driver':30} {'behind buffers':40} {'x_um':>7} {'y_um':>7}")
for read in patch["reads"]:
    net = nets.get(read["net"])
    if net is None:
        print(f"{read['net']:24} {'missing':30}")
        failures.append(f"net {read['net']} ({read['driver']}) is not in the database")
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        failures.append(f"net {read['net']} has {len(drivers) + len(ports)} drivers")
        continue
    if drivers:
        x, y = centre(drivers[0].getInst().getBBox())
        driver = f"{plain(drivers[0].getInst().getName())}/{drivers[0].getMTerm().getName()}"
        source = source_of(drivers[0])
    else:
        x, y = centre(ports[0].getBBox())
        driver = f"port {ports[0].getName()}"
        source = driver
    print(f"{read['net']:24} {driver:30} {'' if source == driver else source:40} {x:7.2f} {y:7.2f}")

# Registers the patch rewires
for endpoint in patch["endpoints"]:
    inst = insts.get(endpoint["inst"])
    if inst is None or inst.findITerm(endpoint["pin"]) is None:
        failures.append(f"register input {endpoint['inst']}/{endpoint['pin']} is not in the database")
print(f"reach: {len(patch['endpoints'])} register inputs rewired")

# Logic B patches, without the buffers that repair added
repair_buffer = re.compile(os.environ["SPARE_SKIP"])
logic = []
for pattern in os.environ["ECO_REACH_LOGIC"].split():
    found = [inst for name, inst in insts.items() if fnmatch.fnmatchcase(name, pattern)
             and not repair_buffer.fullmatch(name.split("/")[-1])]
    if not found:
        failures.append(f"no instance matches {pattern}")
    logic.extend(found)
step = 0.27 * dbu
samples = []
owners = []
for position, inst in enumerate(logic):
    box = inst.getBBox()
    for x in numpy.linspace(box.xMin(), box.xMax(), math.ceil((box.xMax() - box.xMin()) / step) + 1):
        for y in numpy.linspace(box.yMin(), box.yMax(), math.ceil((box.yMax() - box.yMin()) / step) + 1):
            samples.append((x / dbu, y / dbu))
            owners.append(position)
points = numpy.array(samples) if samples else numpy.zeros((0, 2))


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def free(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
            return False
    return all(tied(iterm) for iterm in inst.getITerms() if iterm.isInputSignal())


# Free spares of each type the patch needs
needed = {}
for gate in patch["gates"]:
    label = cell_type(gate["master"])
    needed[label] = needed.get(label, 0) + 1
spares = {label: [] for label in needed}
for name, inst in insts.items():
    label = cell_type(inst.getMaster().getName())
    if name.startswith("spare_") and label in spares and free(inst):
        spares[label].append(centre(inst.getBBox()))

print(f"reach: {len(logic)} cells of the patched logic, {len(points)} points, limit {reach:.1f} um")
print(f"{'type':8} {'needed':>6} {'free':>5} {'worst_um':>9}  {'at_um':>15}  cell")
for label in sorted(needed):
    if len(spares[label]) < needed[label]:
        failures.append(f"{needed[label]} {label} spares needed, {len(spares[label])} free")
    if not spares[label] or not len(points):
        print(f"{label:8} {needed[label]:6d} {len(spares[label]):5d} {'none':>9}")
        failures.append(f"no free {label} spare")
        continue
    centres = numpy.array(spares[label])
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        nearest[start:start + 4096] = numpy.abs(chunk[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)
    worst = int(nearest.argmax())
    x, y = points[worst]
    owner = plain(logic[owners[worst]].getName())
    print(f"{label:8} {needed[label]:6d} {len(centres):5d} {nearest[worst]:9.2f}  {x:7.2f} {y:7.2f}  {owner}")
    if nearest[worst] > reach:
        failures.append(f"{label} is {nearest[worst]:.2f} um from {owner}, above {reach:.1f} um")

for failure in failures:
    print(f"reach: FAIL {failure}")
if failures:
    sys.exit(1)
print("reach: PASS")
