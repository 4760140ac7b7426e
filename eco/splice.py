# The touched nets' routes from the held routing session, written into the rewired slice
import json
import sys

import odb

if len(sys.argv) != 4:
    raise SystemExit("splice: usage splice.py ODB ROUTES OUTPUT")
database_path, routes_path, output_path = sys.argv[1:]
db = odb.dbDatabase.create()
if odb.read_db(db, database_path) is None or db.getChip() is None:
    raise SystemExit(f"splice: cannot read {database_path}")
block = db.getChip().getBlock()
tech = db.getTech()
with open(routes_path) as stream:
    data = json.load(stream)
if data["unrouted"]:
    raise SystemExit(f"splice: {len(data['unrouted'])} touched nets have no route, {data['unrouted'][0]} first")


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        raise SystemExit(f"splice: no layer {name}")
    return found


def rule(name):
    if name is None:
        return None
    found = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if found is None:
        raise SystemExit(f"splice: no rule {name}")
    return found.getLayerRule(layer_now)


# Block vias that the router made
for name, spec in data["vias"].items():
    if block.findVia(name) is not None:
        continue
    via = odb.dbVia_create(block, name)
    params = odb.dbViaParams()
    params.setXCutSize(spec["cut_size"][0])
    params.setYCutSize(spec["cut_size"][1])
    params.setXCutSpacing(spec["cut_spacing"][0])
    params.setYCutSpacing(spec["cut_spacing"][1])
    params.setXBottomEnclosure(spec["enclosure"][0])
    params.setYBottomEnclosure(spec["enclosure"][1])
    params.setXTopEnclosure(spec["enclosure"][2])
    params.setYTopEnclosure(spec["enclosure"][3])
    params.setNumCutRows(spec["rows_columns"][0])
    params.setNumCutCols(spec["rows_columns"][1])
    params.setXOrigin(spec["origin"][0])
    params.setYOrigin(spec["origin"][1])
    params.setXBottomOffset(spec["offset"][0])
    params.setYBottomOffset(spec["offset"][1])
    params.setXTopOffset(spec["offset"][2])
    params.setYTopOffset(spec["offset"][3])
    params.setBottomLayer(layer(spec["layers"][0]))
    params.setCutLayer(layer(spec["layers"][1]))
    params.setTopLayer(layer(spec["layers"][2]))
    via.setViaParams(params)
    if spec["rule"]:
        via.setViaGenerateRule(tech.findViaGenerateRule(spec["rule"]))

released = set(data["released"])
encoder = odb.dbWireEncoder()
segments = 0
for name, steps in sorted(data["routes"].items()):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"splice: no net {name}")
    if net.getWire() is not None:
        if name not in released:
            raise SystemExit(f"splice: net {name} is still routed")
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder.begin(wire)
    junctions = {}
    layer_now = None
    for step in steps:
        kind = step[0]
        if kind == "path":
            layer_now = layer(step[1])
            found_rule = rule(step[3])
            if found_rule is None:
                encoder.newPath(layer_now, step[2])
            else:
                encoder.newPath(layer_now, step[2], found_rule)
        elif kind in ("junction", "short", "vwire"):
            layer_now = layer(step[2])
            start = junctions[step[1]]
            if kind == "junction":
                found_rule = rule(step[4])
                if found_rule is None:
                    encoder.newPath(start, step[3])
                else:
                    encoder.newPath(start, step[3], found_rule)
            elif kind == "short":
                encoder.newPathShort(start, layer_now, step[3])
            else:
                encoder.newPathVirtualWire(start, layer_now, step[3])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(step[2], step[3])
            segments += 1
        elif kind == "point_ext":
            junctions[step[1]] = encoder.addPoint(step[2], step[3], step[4])
            segments += 1
        elif kind == "via":
            junctions[step[1]] = encoder.addVia(block.findVia(step[2]))
        elif kind == "tech_via":
            via = tech.findVia(step[2])
            if via is None:
                raise SystemExit(f"splice: no via {step[2]}")
            junctions[step[1]] = encoder.addTechVia(via)
        elif kind == "rect":
            junctions[step[1]] = encoder.addRect(step[2], step[3], step[4], step[5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()
print(f"splice: {len(data['routes'])} nets, {len(released)} of them neighbours, {segments} points written")
odb.write_db(db, output_path)
