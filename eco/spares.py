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
# A tap inverter stays at the register it reads.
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
    choices = [spare for spare in spares.get(label, []) if spare[0] not in taken.values()]
    if not choices:
        raise SystemExit(f"spares: no free {label} spare is left for {gates[position]['implements']}")
    x, y = places[position]
    name, _ = min(choices, key=lambda spare: (abs(spare[1][0] - x) + abs(spare[1][1] - y), spare[0]))
    taken[position] = name


def length(position, spare_name):
    x, y = dict(spares[gates[position]["type"]])[spare_name]
    points = fixed[position] + [dict(spares[gates[other]["type"]])[taken[other]] for other in neighbours[position]]
    return sum(abs(x - px) + abs(y - py) for px, py in points)


# Swaps between gates of one type while they shorten the wires
for _ in range(10):
    better = False
    for first in range(len(gates)):
        for second in range(first + 1, len(gates)):
            if gates[first]["type"] != gates[second]["type"] or gates[first].get("tap") or gates[second].get("tap"):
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
    for pin, source in sorted(gate["inputs"].items()):
        if "a" in source:
            target = source["a"]
        elif "new" in source:
            target = source["new"]
        else:
            tie = tie_net(inst.findITerm(pin))
            if source["const"] != 0 or tie is None:
                raise SystemExit(f"spares: {taken[position]}/{pin} needs a constant 1, which the spares lack")
            continue
        lines.append(f"connect {inst.getName()} {pin} {odb_net(target)}")
    lines.append(f"connect {inst.getName()} {gate['output_pin']} {gate['output']}")
    x, y = dict(spares[gate["type"]])[taken[position]]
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
for gate in gates:
    used[gate["type"]] = used.get(gate["type"], 0) + 1
print(f"spares: {len(gates)} gates on spares, " + ", ".join(f"{label} {count} of {len(spares.get(label, []))}" for label, count in sorted(used.items())))
print(f"spares: farthest fixed pin from its spare {max(distances):.1f} um, mean {sum(distances) / len(distances):.1f} um")
for row in rows:
    print(f"spares: {row[0]} ({row[1]}) takes {row[2]}, drives {row[3]}")
