# Spare cell for each gate of a stepping's patch, nearest free one of its type, and the rewiring that follows
import csv
import json
import os
import re
import sys

import odb

if len(sys.argv) != 5:
    raise SystemExit("spares: usage spares.py ODB PATCH SPARE_CSV REWIRE")
database_path, patch_path, csv_path, rewire_path = sys.argv[1:]
db = odb.dbDatabase.create()
if odb.read_db(db, database_path) is None or db.getChip() is None:
    raise SystemExit(f"spares: cannot read {database_path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(patch_path) as stream:
    patch = json.load(stream)


def plain(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def cell_type(master_name):
    found = re.match(r"[A-Z0-9]+?(?=x\d|xp|_)", master_name)
    return found.group(0).lower() if found else None


nets = {plain(net.getName()): net for net in block.getNets()}
insts = {plain(inst.getName()): inst for inst in block.getInsts()}


def tie_net(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE"):
        return net
    return None


def free(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            net = iterm.getNet()
            if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                return False
    return all(tie_net(iterm) is not None for iterm in inst.getITerms() if iterm.isInputSignal())


# Free spares by type
spares = {}
for name, inst in sorted(insts.items()):
    if name.startswith("spare_") and not inst.getMaster().isSequential() and free(inst):
        spares.setdefault(cell_type(inst.getMaster().getName()), []).append((name, centre(inst.getBBox())))
spare_place = {name: place for found in spares.values() for name, place in found}
spare_type = {name: label for label, found in spares.items() for name, _ in found}

# Stand-ins (ECO_SPARE_STANDINS=1): where the spares of a gate's own type
# are far, a nearby spare of a wider type serves with inputs joined or left
# on their tie (0). Each entry maps the gate's pins onto the stand-in's.
STANDINS = {
    "inv": {"xnor2": {"A": ["A"]}, "aoi22": {"A": ["A1", "A2"]}, "oai22": {"A": ["A1", "B1"]},
            "nand2": {"A": ["A", "B"]}, "nor2": {"A": ["A", "B"]}},
    "nand2": {"aoi22": {"A": ["A1"], "B": ["A2"]}, "oai22": {"A": ["A1"], "B": ["B1"]}},
    "nor2": {"aoi22": {"A": ["A1", "A2"], "B": ["B1", "B2"]}, "oai22": {"A": ["A1", "B1"], "B": ["A2", "B2"]}},
}
use_standins = os.environ.get("ECO_SPARE_STANDINS") == "1"
# A stand-in is taken only where it is this much nearer than the nearest spare of the gate's own type.
STANDIN_GAIN_UM = 5.0


def pin_map(label, spare_name):
    """The stand-in's pins for each of the gate's pins, or the gate's own."""
    kind = spare_type[spare_name]
    return None if kind == label else STANDINS[label][kind]

# Places the patch is tied to: drivers of the nets of A it reads, and the
# registers it feeds
gates = patch["gates"]
outputs = {gate["output"]: position for position, gate in enumerate(gates)}
fixed = {position: [] for position in range(len(gates))}
for position, gate in enumerate(gates):
    for source in gate["inputs"].values():
        if "a" in source:
            net = nets.get(source["a"])
            if net is None:
                raise SystemExit(f"spares: net {source['a']} is not in the database")
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    fixed[position].append(centre(iterm.getInst().getBBox()))
            for bterm in net.getBTerms():
                fixed[position].append(centre(bterm.getBBox()))
for endpoint in patch["endpoints"]:
    source = endpoint["source"]
    if "new" in source:
        fixed[outputs[source["new"]]].append(centre(insts[endpoint["inst"]].getBBox()))
neighbours = {position: set() for position in range(len(gates))}
for position, gate in enumerate(gates):
    for source in gate["inputs"].values():
        if "new" in source:
            other = outputs[source["new"]]
            neighbours[position].add(other)
            neighbours[other].add(position)

# Each gate goes where its fixed pins and neighbours pull it, then takes the
# nearest free spare of its type. Gates with more fixed pins choose first.
places = {}
for position in range(len(gates)):
    points = fixed[position] or [point for other in neighbours[position] for point in fixed[other]]
    if not points:
        points = [centre(insts[endpoint["inst"]].getBBox()) for endpoint in patch["endpoints"]]
    places[position] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
# A tap inverter stays at the register or gate it reads.
for _ in range(30):
    for position in range(len(gates)):
        if gates[position].get("tap"):
            continue
        points = fixed[position] + [places[other] for other in neighbours[position]]
        if points:
            places[position] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

taken = {}
for position in sorted(range(len(gates)), key=lambda item: (not gates[item].get("tap"), -len(fixed[item]), item)):
    label = gates[position]["type"]
    x, y = places[position]

    def distance(spare):
        return abs(spare[1][0] - x) + abs(spare[1][1] - y)

    choices = [spare for spare in spares.get(label, []) if spare[0] not in taken.values()]
    if not choices:
        raise SystemExit(f"spares: no free {label} spare is left for {gates[position]['implements']}")
    name, place = min(choices, key=lambda spare: (distance(spare), spare[0]))
    if use_standins:
        others = [spare for kind in STANDINS.get(label, {}) for spare in spares.get(kind, [])
                  if spare[0] not in taken.values()]
        if others:
            other = min(others, key=lambda spare: (distance(spare), spare[0]))
            if distance(other) < distance((name, place)) - STANDIN_GAIN_UM:
                name = other[0]
    taken[position] = name


def length(position, spare_name):
    x, y = spare_place[spare_name]
    points = fixed[position] + [spare_place[taken[other]] for other in neighbours[position]]
    return sum(abs(x - px) + abs(y - py) for px, py in points)


# Swaps between gates of one type while they shorten the wires
for _ in range(10):
    better = False
    for first in range(len(gates)):
        for second in range(first + 1, len(gates)):
            if gates[first]["type"] != gates[second]["type"] or gates[first].get("tap") or gates[second].get("tap"):
                continue
            if spare_type[taken[first]] != spare_type[taken[second]]:
                continue
            before = length(first, taken[first]) + length(second, taken[second])
            taken[first], taken[second] = taken[second], taken[first]
            after = length(first, taken[first]) + length(second, taken[second])
            if after < before - 1e-6:
                better = True
            else:
                taken[first], taken[second] = taken[second], taken[first]
    if not better:
        break

# Spare list and rewiring commands. A spare's inputs leave its tie net, its
# output drives the gate's net, and each changed register's data pin moves to
# the net of the patch.
new_nets = sorted({gate["output"] for gate in gates})
for name in new_nets:
    if name in nets:
        raise SystemExit(f"spares: net {name} already exists")
lines = [f"create {name}" for name in new_nets]


def odb_net(name):
    """The database's own spelling of a net, escapes and all."""
    return nets[name].getName() if name in nets else name


rows = []
distances = []
for position, gate in enumerate(gates):
    inst = insts[taken[position]]
    standin = pin_map(gate["type"], taken[position])
    for pin, source in sorted(gate["inputs"].items()):
        pins = [pin] if standin is None else standin[pin]
        if "a" in source:
            target = source["a"]
        elif "new" in source:
            target = source["new"]
        else:
            if source["const"] != 0 or any(tie_net(inst.findITerm(each)) is None for each in pins):
                raise SystemExit(f"spares: {taken[position]}/{pin} needs a constant 1, which the spares lack")
            continue
        for each in pins:
            lines.append(f"connect {inst.getName()} {each} {odb_net(target)}")
    lines.append(f"connect {inst.getName()} {gate['output_pin']} {gate['output']}")
    x, y = spare_place[taken[position]]
    distances.append(max([abs(x - px) + abs(y - py) for px, py in fixed[position]] or [0.0]))
    rows.append([taken[position], inst.getMaster().getName(), gate["implements"], gate["output"]])
for endpoint in patch["endpoints"]:
    source = endpoint["source"]
    if "const" in source:
        raise SystemExit(f"spares: {endpoint['inst']}/{endpoint['pin']} would take a constant")
    target = source["a"] if "a" in source else source["new"]
    lines.append(f"connect {insts[endpoint['inst']].getName()} {endpoint['pin']} {odb_net(target)}")

with open(csv_path, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["spare", "cell", "gate", "net"])
    writer.writerows(rows)
with open(rewire_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")

used = {}
for position in range(len(gates)):
    used[spare_type[taken[position]]] = used.get(spare_type[taken[position]], 0) + 1
print(f"spares: {len(gates)} gates on spares, " + ", ".join(f"{label} {count} of {len(spares.get(label, []))}" for label, count in sorted(used.items())))
print(f"spares: farthest fixed pin from its spare {max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um")
for position, row in enumerate(rows):
    x, y = spare_place[taken[position]]
    print(f"spares: {row[0]} ({row[1]}) at {x:.1f} {y:.1f} takes {row[2]}, drives {row[3]}, "
          f"{distances[position]:.1f} um from its farthest fixed pin")
