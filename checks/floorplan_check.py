# Floorplan and scan targets of a placed level, run as: openroad -python checks/floorplan_check.py LEVEL ODB
import fnmatch
import re
import sys

import odb

SLICE_WEST_ORDER = [
    "in_valid", "in_ready", "in_data",
    "place_valid", "place_ready", "place_taken", "place_data",
    "alloc_valid", "alloc_ack", "alloc_row", "alloc_gen", "alloc_base", "alloc_last",
    "alloc_timeout", "free_valid", "free_row",
    "cpl_valid", "cpl_ready", "cpl_data", "cpl_taken", "cpl_taken_row",
    "range_valid", "range_ready", "range_data",
    "tick", "cfg_quarantine", "cfg_rearm", "cfg_max_reissue", "cfg_sweep_wait",
    "events",
]
SLICE_NORTH = ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]

TOP_WEST_ORDER = (
    [f"place{lane}_{part}" for lane in range(4) for part in ("valid", "ready", "data")]
    + [f"desc{lane}_{part}" for lane in range(4) for part in ("valid", "ready", "data")]
    + [f"{port}_{part}" for port in ("issue", "cpl", "reissue") for part in ("valid", "ready", "data")]
)
TOP_NORTH = ["clk", "fab_clk", "rst_n", "fab_rst_n", "scan_en", "scan_in", "scan_out", "ahb_*"]

TARGETS = {
    "rre_slice": {
        "utilization": (50.0, 54.0),
        "aspect": None,
        "top_layer": "M5",
        "supply_layer": "M5",
        "west_layer": "M4",
        "west_order": SLICE_WEST_ORDER,
        "west_direction": "south",
        "north": SLICE_NORTH,
        "clock_middle": "clk",
        "macros": {"fakeregfile_128x64": 3},
        "chains": {"clk": [0, 1, 2, 3]},
        "west_pins": None,
    },
    "rre_top": {
        "utilization": None,
        "aspect": 1.5,
        "top_layer": "M7",
        "supply_layer": "M7",
        "west_layer": "M4",
        "west_order": TOP_WEST_ORDER,
        "west_direction": "north",
        "north": TOP_NORTH,
        "clock_middle": None,
        "macros": {"fakeregfile_64x64": 3, "rre_slice": 4},
        "chains": {"clk": [16, 17, 18, 19], "fab_clk": [20]},
        "west_pins": 1094,
    },
}

SYNC_FIRST_STAGE = "*u_*sync*stage_q*[0]*"

failures = []


def fail(message):
    failures.append(message)


def bits_of(block, port):
    """The bterms of a port, bit 0 first."""
    scalar = block.findBTerm(port)
    if scalar is not None:
        return [scalar]
    found = []
    while (bterm := block.findBTerm(f"{port}[{len(found)}]")) is not None:
        found.append(bterm)
    return found


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_outline(block, target, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    print(f"die {width:.3f} x {height:.3f} um")
    if target["aspect"] is not None and abs(width / height - target["aspect"]) > 0.01 * target["aspect"]:
        fail(f"outline {width:.2f} x {height:.2f} um is not {target['aspect']}:1 within 1%")


def check_utilization(block, target, dbu):
    if target["utilization"] is None:
        return
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    percent = 100.0 * used / core_area
    low, high = target["utilization"]
    print(f"utilization {percent:.1f}%")
    if not low <= percent <= high:
        fail(f"utilization {percent:.1f}% outside {low} to {high}%")


def check_pins(block, target, dbu):
    die = block.getDieArea()
    west = [bterm for port in target["west_order"] for bterm in bits_of(block, port)]
    if not west:
        fail("no west-edge port found")
        return
    if target["west_pins"] is not None and len(west) != target["west_pins"]:
        fail(f"{len(west)} west-edge signal pins, expected {target['west_pins']}")
    listed = set()
    places = []
    for bterm in west:
        listed.add(bterm.getName())
        box = pin_box(bterm)
        if box is None:
            fail(f"pin {bterm.getName()} is not placed")
            continue
        if side_of(box, die) != "west":
            fail(f"pin {bterm.getName()} is not on the west edge")
        if box.getTechLayer().getName() != target["west_layer"]:
            fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, not {target['west_layer']}")
        places.append((bterm.getName(), (box.yMin() + box.yMax()) // 2))
    ys = [y for _, y in places]
    wanted = sorted(ys) if target["west_direction"] == "north" else sorted(ys, reverse=True)
    if ys != wanted:
        first = next(index for index, (got, want) in enumerate(zip(ys, wanted)) if got != want)
        fail(f"west pins out of order at {places[first][0]}")
    if len(set(ys)) != len(ys):
        fail("two west pins share one track")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getName() in listed:
            continue
        if not any(fnmatch.fnmatch(re.sub(r"\[\d+\]$", "", bterm.getName()), pattern) for pattern in target["north"]):
            fail(f"pin {bterm.getName()} belongs to no edge's list")
            continue
        box = pin_box(bterm)
        if box is None or side_of(box, die) != "north":
            fail(f"pin {bterm.getName()} is not on the north edge")

    if target["clock_middle"]:
        box = pin_box(block.findBTerm(target["clock_middle"]))
        middle = (die.xMin() + die.xMax()) / 2
        if box is None or abs((box.xMin() + box.xMax()) / 2 - middle) > 1.0 * dbu:
            fail(f"{target['clock_middle']} is not within 1 um of the middle of the north edge")


def check_layers(block, target, tech):
    top = tech.findLayer(target["top_layer"]).getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer.getName() != target["supply_layer"]:
                        fail(f"supply pin {bterm.getName()} on {layer.getName()}, not {target['supply_layer']}")
                elif layer.getRoutingLevel() > top:
                    fail(f"pin {bterm.getName()} on {layer.getName()}, above {target['top_layer']}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                    fail(f"supply wire of {net.getName()} on {layer.getName()}, above {target['top_layer']}")
                    return
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply pins")


def touches(one, other):
    return one.xMin() <= other.xMax() and other.xMin() <= one.xMax() and one.yMin() <= other.yMax() and other.yMin() <= one.yMax()


def check_macros(block, target, dbu):
    core = block.getCoreArea()
    found = {}
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        found[master.getName()] = found.get(master.getName(), 0) + 1
        box = inst.getBBox()
        boxes.append((inst.getName(), box))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            fail(f"macro {inst.getName()} lies outside the core")
    for name, count in target["macros"].items():
        if found.get(name, 0) != count:
            fail(f"{found.get(name, 0)} instances of {name}, expected {count}")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if touches(box, other_box) and box.xMax() != other_box.xMin() and other_box.xMax() != box.xMin() \
                    and box.yMax() != other_box.yMin() and other_box.yMax() != box.yMin():
                fail(f"macros {name} and {other} overlap")

    # keep-outs: a placement blockage or halo touching every memory
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for name, box in boxes:
        if name.startswith("u_slice"):
            continue
        inst = block.findInst(name)
        if inst.getHalo() is None and not any(touches(blockage, box) for blockage in blockages):
            fail(f"macro {name} has no keep-out")

    if "fakeregfile_128x64" in target["macros"]:
        low = block.findInst("u_bitmap_lo/u_macro")
        high = block.findInst("u_bitmap_hi/u_macro")
        if low is None or high is None:
            fail("bitmap macros not found as u_bitmap_lo/u_macro and u_bitmap_hi/u_macro")
        else:
            # pins sit on the west edge in R0, so the pair faces across the merge logic
            if not (low.getOrient() == "MY" and high.getOrient() == "R0" and low.getBBox().xMax() < high.getBBox().xMin()):
                fail("u_bitmap_lo (MY) and u_bitmap_hi (R0) do not face each other")
    if "rre_slice" in target["macros"]:
        orient = {index: block.findInst(f"u_slice{index}") for index in range(4)}
        if any(inst is None for inst in orient.values()):
            fail("slices u_slice0 to u_slice3 not found")
        else:
            for index in (2, 3):
                if orient[index].getOrient() not in ("MX", "R180"):
                    fail(f"u_slice{index} is {orient[index].getOrient()}, not mirrored about x")
            box = {index: inst.getBBox() for index, inst in orient.items()}
            gaps = [
                (box[1].xMin() - box[0].xMax()) / dbu,
                (box[3].xMin() - box[2].xMax()) / dbu,
                (box[2].yMin() - box[0].yMax()) / dbu,
                (box[3].yMin() - box[1].yMax()) / dbu,
            ]
            print("channels " + " ".join(f"{gap:.2f}" for gap in gaps) + " um")
            if any(gap < 0 or gap > 12.0 for gap in gaps):
                fail(f"channels between slices {gaps} um exceed 12 um or overlap")


def clock_port(flop, block):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def through_buffers(net):
    """The net and every net that repair buffers or inverters drive from it."""
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            cell = iterm.getInst()
            if not iterm.isInputSignal() or not re.match(r"(BUF|HB|INV)", cell.getMaster().getName()):
                continue
            for output in cell.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and output.getNet() not in found:
                    found.append(output.getNet())
        if len(found) > 64:
            break
    return found


def check_chains(block, target):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DHLx|ASYNC", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    reader = {}
    for inst in flops.values():
        net = inst.findITerm("SI").getNet()
        if net is None:
            fail(f"{inst.getName()} has no scan input")
            continue
        reader.setdefault(net.getName(), []).append(inst)
    on_chain = set()
    for clock, numbers in target["chains"].items():
        for number in numbers:
            start = block.findBTerm(f"scan_in[{number}]")
            end = block.findBTerm(f"scan_out[{number}]")
            if start is None or end is None or start.getNet() is None or end.getNet() is None:
                fail(f"chain {number} has no connected scan_in or scan_out port")
                continue
            net = start.getNet()
            length = 0
            last = None
            while True:
                followers = [inst for one in through_buffers(net) for inst in reader.get(one.getName(), [])
                             if inst.getName() not in on_chain]
                if not followers:
                    break
                if len(followers) > 1:
                    fail(f"chain {number} forks at net {net.getName()}")
                    break
                flop = followers[0]
                on_chain.add(flop.getName())
                length += 1
                last = flop
                if clock_port(flop, block) != clock:
                    fail(f"chain {number} on {clock} holds {flop.getName()} of another clock")
                net = flop.findITerm("QN").getNet()
                if net is None:
                    break
            print(f"chain {number} {clock} {length} flops")
            if last is None or end.getNet().getName() not in [one.getName() for one in through_buffers(last.findITerm("QN").getNet())]:
                fail(f"chain {number} does not end at scan_out[{number}]")
            elif fnmatch.fnmatch(last.getName(), SYNC_FIRST_STAGE):
                fail(f"chain {number} ends on a synchroniser's first stage {last.getName()}")
    missing = set(flops) - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        print("usage: floorplan_check.py rre_slice|rre_top ODB")
        sys.exit(2)
    target = TARGETS[sys.argv[1]]
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"floorplan_check: no design in {sys.argv[2]}")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, target, dbu)
    check_utilization(block, target, dbu)
    check_pins(block, target, dbu)
    check_layers(block, target, db.getTech())
    check_macros(block, target, dbu)
    check_chains(block, target)
    for message in failures:
        print(f"FAIL {message}")
    print(f"floorplan_check {sys.argv[1]}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
