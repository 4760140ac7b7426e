# Spare-cell map of a routed level, run as:
# openroad -python checks/spare_map.py ODB OUTPUT.csv [STEPPING=ECO_SPARES.csv ...], with SPARE_LOGIC,
# SPARE_SKIP, SPARE_CELLS, SPARE_REACH_UM and SPARE_STEPPING set
import csv
import fnmatch
import math
import os
import re
import sys

import numpy
import odb

if len(sys.argv) < 3 or not all(re.fullmatch(r"\w+=.+", entry) for entry in sys.argv[3:]):
    raise SystemExit("spare_map: usage spare_map.py ODB OUTPUT [STEPPING=ECO_SPARES ...]")
for name in ("SPARE_LOGIC", "SPARE_SKIP", "SPARE_CELLS", "SPARE_REACH_UM", "SPARE_STEPPING"):
    if not os.environ.get(name, "").strip():
        raise SystemExit(f"spare_map: {name} is not set")
database, output = sys.argv[1], sys.argv[2]
eco_files = [entry.split("=", 1) for entry in sys.argv[3:]]
stepping = os.environ["SPARE_STEPPING"]
reach = float(os.environ["SPARE_REACH_UM"])

if not os.path.isfile(database):
    raise SystemExit(f"spare_map: no database {database}")
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    raise SystemExit(f"spare_map: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain_name(thing):
    return thing.getName().replace("\\", "")


def cell_type(master_name):
    found = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", master_name)
    return found.group(0).lower() if found else None


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def free(inst):
    """Gate output open and inputs tied, or a flop whose data is tied."""
    if inst.getMaster().isSequential():
        return tied(inst.findITerm("D"))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
            return False
    return all(tied(iterm) for iterm in inst.getITerms() if iterm.isInputSignal())


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return plain_name(nets[0]) if nets else ""


# What each stepping's ECO took
taken = {}
for taker, eco_file in eco_files:
    try:
        with open(eco_file, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise SystemExit(f"spare_map: cannot read {eco_file}: {error}")
    if not rows or rows[0] != ["spare", "cell", "gate", "net"]:
        raise SystemExit(f"spare_map: {eco_file} does not begin with the header spare,cell,gate,net")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not all(field.strip() for field in row):
            raise SystemExit(f"spare_map: {eco_file} line {number} is not spare,cell,gate,net")
        if row[0] in taken:
            raise SystemExit(f"spare_map: {eco_file} lists {row[0]}, which {taken[row[0]][0]}'s list names already")
        taken[row[0]] = (taker, row)

# Covered logic, sampled as in the spare distance check
repair_buffer = re.compile(os.environ["SPARE_SKIP"])
logic = []
for pattern in os.environ["SPARE_LOGIC"].split():
    found = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(plain_name(inst), pattern)
             and not repair_buffer.fullmatch(plain_name(inst).split("/")[-1])]
    if not found:
        raise SystemExit(f"spare_map: no instance matches {pattern}")
    logic.extend(found)
step = 0.27 * dbu
samples = []
for inst in logic:
    box = inst.getBBox()
    for x in numpy.linspace(box.xMin(), box.xMax(), math.ceil((box.xMax() - box.xMin()) / step) + 1):
        for y in numpy.linspace(box.yMin(), box.yMax(), math.ceil((box.yMax() - box.yMin()) / step) + 1):
            samples.append((x / dbu, y / dbu))
points = numpy.array(samples)

# Every spare, with the nearest covered logic
wanted = [cell_type(name) for name in os.environ["SPARE_CELLS"].split()]
if None in wanted:
    raise SystemExit("spare_map: a name in SPARE_CELLS is not a kit cell name")
entries = []
centres = {}
errors = []
for inst in sorted(block.getInsts(), key=plain_name):
    name = plain_name(inst)
    if not name.startswith("spare_"):
        continue
    master = inst.getMaster().getName()
    label = cell_type(master)
    box = inst.getBBox()
    centre = numpy.array([(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu])
    distance = float(numpy.abs(points - centre).sum(axis=1).min())
    origin = inst.getLocation()
    entry = {"spare": name, "type": label, "cell": master, "x_um": f"{origin[0] / dbu:.3f}",
             "y_um": f"{origin[1] / dbu:.3f}", "state": "", "gate": "", "net": "",
             "logic_um": f"{distance:.2f}", "in_reach": "yes" if distance <= reach else "no"}
    if master.startswith("TIE"):
        entry["state"] = "tie"
    elif label not in wanted:
        errors.append(f"{name} is a {master}, which is no spare type")
        continue
    elif name in taken:
        taker, (_, cell, gate, net) = taken.pop(name)
        if cell != master:
            errors.append(f"{name} is a {master}, the {taker} ECO list says {cell}")
        if free(inst):
            errors.append(f"{name} is listed by {taker} as {gate} but is still free")
        if output_net(inst) != net.replace("\\", ""):
            errors.append(f"{name} drives {output_net(inst) or 'nothing'}, the {taker} ECO list says {net}")
        entry.update(state=taker, gate=gate, net=net)
    elif free(inst):
        entry["state"] = "free"
    else:
        errors.append(f"{name} is connected, but no ECO list names it")
    entries.append(entry)
    centres[name] = centre
for name, (taker, _) in taken.items():
    errors.append(f"the {taker} ECO list names {name}, which the database lacks")
if not entries:
    errors.append("no spare cells found")
for error in errors:
    print(f"spare_map: FAIL {error}")
if errors:
    sys.exit(1)

with open(output, "w", newline="") as stream:
    stream.write(f"# Generated by checks/spare_map.py (make spare-map) from the routed {block.getName()} of the "
                 f"{stepping} stepping; logic_um is the distance along x plus y from the spare's centre to the covered logic\n")
    writer = csv.DictWriter(stream, fieldnames=list(entries[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(entries)

# Summary by type: what is left, and how far the logic is from the nearest free spare
print(f"spare_map: {block.getName()} {stepping} stepping, {len(entries)} spare cells, limit {reach:.1f} um")
print(f"{'type':8} {'free':>5} {'used':>5} {'in_reach':>9} {'worst_um':>9}")
failures = []
for label in wanted:
    mine = [entry for entry in entries if entry["type"] == label]
    spare = [entry for entry in mine if entry["state"] == "free"]
    near = [entry for entry in spare if entry["in_reach"] == "yes"]
    if spare:
        places = numpy.array([centres[entry["spare"]] for entry in spare])
        nearest = numpy.full(len(points), numpy.inf)
        for start in range(0, len(points), 4096):
            chunk = points[start:start + 4096]
            nearest[start:start + 4096] = numpy.abs(chunk[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
        worst = f"{nearest.max():.2f}"
        if nearest.max() > reach:
            failures.append(label)
    else:
        worst = "none"
        failures.append(label)
    print(f"{label:8} {len(spare):5d} {len(mine) - len(spare):5d} {len(near):9d} {worst:>9}")
print(f"spare_map: {output} written")
if failures:
    print(f"spare_map: the covered logic is no longer within {reach:.1f} um of a free {', '.join(failures)}")
