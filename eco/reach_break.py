# Bad input for the reach check: one net that the patch reads renamed, and the spares of its most used type near the patched unit taken out
import json
import os
import sys

import odb

if len(sys.argv) != 4:
    raise SystemExit("reach_break: usage reach_break.py INPUT PATCH OUTPUT")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
reach = 15 * block.getDbUnitsPerMicron()
with open(sys.argv[2]) as stream:
    patch = json.load(stream)


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# The first net read off a register, as if synthesis had merged that register away
reads = [read for read in patch["reads"] if "_reg/" in read["driver"]] or patch["reads"]
nets = {plain(net.getName()): net for net in block.getNets()}
victim = nets[reads[0]["net"]]
print(f"reach_break: renaming {reads[0]['net']} ({reads[0]['driver']})")
victim.setDoNotTouch(False)
victim.rename(plain(victim.getName()) + "_gone")

# Every spare of the type the patch uses most, within 15 um along each axis
# of any cell of the first unit in ECO_REACH_LOGIC
counts = {}
for gate in patch["gates"]:
    label = gate["master"].split("x")[0].lower()
    counts[label] = counts.get(label, 0) + 1
if not counts:
    raise SystemExit("reach_break: the patch uses no spare")
label = max(sorted(counts), key=counts.get)
unit = os.environ.get("ECO_REACH_LOGIC", "u_range/*").split()[0].split("/")[0] + "/"
logic = [centre(inst) for inst in block.getInsts() if plain(inst.getName()).startswith(unit)]
if not logic:
    raise SystemExit(f"reach_break: no {unit} cells")
for inst in list(block.getInsts()):
    if not plain(inst.getName()).startswith("spare_") or not plain(inst.getName()).endswith("_" + label):
        continue
    x, y = centre(inst)
    if any(abs(x - logic_x) < reach and abs(y - logic_y) < reach for logic_x, logic_y in logic):
        print(f"reach_break: removing {plain(inst.getName())}")
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst_destroy(inst)
print(f"reach_break: type {label}")
odb.write_db(db, sys.argv[3])
