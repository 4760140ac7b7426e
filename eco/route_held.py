# The touched nets of B's ECO routed around A's wiring. In a session of its
# own from the DEF, every other routed net is made special and its shapes
# become special wires, which the router neither moves nor crosses. Only the
# touched nets' routes, and those of the few neighbours routed with them,
# leave this session.
import json
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["INPUT"])
block = design.getBlock()
with open(os.environ["ECO_TOUCHED"]) as stream:
    touched = {line.strip() for line in stream if line.strip()}


def evaluate(command):
    if design.evalTclString(command) is None:
        pass


# Windows round the touched pins. A held wire on M1, V1 or M2 in one of
# them can leave the pin without access, so its net is routed again with the
# touched ones: the first trial held every net and left five M2 shorts at
# spare pins against the neighbours' wires.
margin = int(float(os.environ.get("ECO_PIN_MARGIN_UM", "0.15")) * block.getDbUnitsPerMicron())
bucket = 2000
windows = {}
for name in touched:
    net = block.findNet(name)
    for iterm in net.getITerms() if net is not None else []:
        box = iterm.getBBox()
        window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for column in range(window[0] // bucket, window[2] // bucket + 1):
            for row in range(window[1] // bucket, window[3] // bucket + 1):
                windows.setdefault((column, row), []).append(window)


def near_pin(layer, x_min, y_min, x_max, y_max):
    if layer.getName() not in ("M1", "V1", "M2"):
        return False
    for column in range(x_min // bucket, x_max // bucket + 1):
        for row in range(y_min // bucket, y_max // bucket + 1):
            for window in windows.get((column, row), []):
                if x_min <= window[2] and window[0] <= x_max and y_min <= window[3] and window[1] <= y_max:
                    return True
    return False


def wire_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


# Held nets
held = 0
shapes = 0
released = []
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in touched or net.isSpecial() or wire is None:
        continue
    boxes = wire_boxes(wire)
    odb.dbWire_destroy(wire)
    if net.getSigType() != "CLOCK" and any(near_pin(*box) for box in boxes):
        released.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        odb.dbSBox_create(special, *box, "NONE")
    shapes += len(boxes)
    net.setSpecial()
    held += 1
touched |= set(released)
print(f"eco: {held} nets held as special wiring, {shapes} shapes; {len(touched)} nets to route, "
      f"{len(released)} of them neighbours of touched pins")

# Routing
report_dir = os.environ["REPORT_DIR"]
evaluate(f"set_thread_count {os.environ.get('THREADS', '2')}")
evaluate(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
for adjustment in os.environ.get("LAYER_ADJUSTMENTS", "").split():
    layer, value = adjustment.split(":")
    evaluate(f"set_global_routing_layer_adjustment {layer} {value}")
evaluate(f"global_route -congestion_report_file {report_dir}/12_eco_b_congestion.rpt")
markers_path = f"{report_dir}/12_eco_b_drc.rpt"
evaluate(f"detailed_route -output_drc {markers_path} -droute_end_iter {os.environ.get('ECO_DROUTE_END_ITER', '64')} -verbose 1")

markers = 0
if os.path.exists(markers_path):
    with open(markers_path) as stream:
        markers = sum(1 for line in stream if re.match(r"\s*violation type", line))
print(f"eco: {markers} router markers on the touched nets")

# Routes of the touched nets, by layer, via and pin name
decoder = odb.dbWireDecoder()
routes = {}
unrouted = []
for name in sorted(touched):
    net = block.findNet(name)
    wire = net.getWire() if net is not None else None
    if wire is None:
        unrouted.append(name)
        continue
    decoder.begin(wire)
    steps = []
    point = (0, 0)
    shape = odb.dbShape()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        junction = decoder.getJunctionId()
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), decoder.getWireType(), None])
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            kind = {odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
                    odb.dbWireDecoder.VWIRE: "vwire"}[opcode]
            steps.append([kind, decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType(), None])
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint()[:2])
            steps.append(["point", junction, *decoder.getPoint()])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
            steps.append(["point_ext", junction, *decoder.getPoint_ext()])
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            steps.append(["via", junction, via.getName()])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", junction, decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            # A patch rectangle, kept relative to the point before it
            wire.getShape(junction, shape)
            steps.append(["rect", junction, shape.xMin() - point[0], shape.yMin() - point[1],
                          shape.xMax() - point[0], shape.yMax() - point[1]])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == odb.dbWireDecoder.RULE:
            # A rule follows the path that it belongs to.
            steps[-1][-1] = decoder.getRule().getNonDefaultRule().getName()
    routes[name] = steps
if unrouted:
    print(f"eco: {len(unrouted)} touched nets have no route: {', '.join(unrouted[:10])}")

# Block vias that the router made, so that the main database can make them too
vias = {}
for via in block.getVias():
    params = via.getViaParams() if via.hasParams() else None
    if params is None:
        continue
    vias[via.getName()] = {
        "rule": via.getViaGenerateRule().getName() if via.getViaGenerateRule() else None,
        "cut_size": [params.getXCutSize(), params.getYCutSize()],
        "cut_spacing": [params.getXCutSpacing(), params.getYCutSpacing()],
        "enclosure": [params.getXBottomEnclosure(), params.getYBottomEnclosure(), params.getXTopEnclosure(), params.getYTopEnclosure()],
        "rows_columns": [params.getNumCutRows(), params.getNumCutCols()],
        "origin": [params.getXOrigin(), params.getYOrigin()],
        "offset": [params.getXBottomOffset(), params.getYBottomOffset(), params.getXTopOffset(), params.getYTopOffset()],
        "layers": [params.getBottomLayer().getName(), params.getCutLayer().getName(), params.getTopLayer().getName()],
    }
with open(os.environ["OUTPUT"], "w") as stream:
    json.dump({"markers": markers, "unrouted": unrouted, "released": released, "routes": routes, "vias": vias}, stream)
