# Slice pins: data on the west edge, clock and test on the north edge
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# West edge, listed from the north corner, which faces the middle channel
# in both rows of the top. Descriptors come first since the crossbar lies
# beside the channel.
west_groups = [
    ["in_valid", "in_ready", "in_data"],
    ["place_valid", "place_ready", "place_taken", "place_data"],
    ["alloc_valid", "alloc_ack", "alloc_row", "alloc_gen", "alloc_base", "alloc_last",
     "alloc_timeout", "free_valid", "free_row"],
    ["cpl_valid", "cpl_ready", "cpl_data", "cpl_taken", "cpl_taken_row"],
    ["range_valid", "range_ready", "range_data"],
    ["tick", "cfg_quarantine", "cfg_rearm", "cfg_max_reissue", "cfg_sweep_wait"],
    ["events"],
]

# North edge, west of the clock
north_test = ["rst_n", "scan_en", "scan_in", "scan_out"]


def bits(port):
    """Every bterm of a port, bit 0 first."""
    scalar = block.findBTerm(port)
    if scalar is not None:
        return [scalar]
    found = []
    index = 0
    while True:
        bterm = block.findBTerm(f"{port}[{index}]")
        if bterm is None:
            break
        found.append(bterm)
        index += 1
    if not found:
        raise SystemExit(f"pins: no port {port}")
    return found


def place_pin(bterm, layer_name, x_center, y_center, horizontal):
    layer = tech.findLayer(layer_name)
    half_width = layer.getWidth() // 2
    depth = 4 * layer.getWidth()
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    if horizontal:
        odb.dbBox_create(bpin, layer, x_center, y_center - half_width, x_center + depth, y_center + half_width)
    else:
        odb.dbBox_create(bpin, layer, x_center - half_width, y_center - depth, x_center + half_width, y_center)
    bpin.setPlacementStatus("FIRM")


def track_grid(layer_name, direction):
    """Offset and pitch of a layer's tracks across the given direction."""
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if direction == "y":
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin, step


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


# West pins spread evenly over the core height
west_layer = os.environ["PIN_LAYER_WEST"]
west = [bterm for group in west_groups for port in group for bterm in bits(port)]
core = block.getCoreArea()
y_top = core.yMax() - dbu
y_bottom = core.yMin() + dbu
origin, step = track_grid(west_layer, "y")
pitch = (y_top - y_bottom) // (len(west) - 1)
if pitch < 2 * step:
    raise SystemExit(f"pins: {len(west)} west pins need {2 * step} dbu each, the edge gives {pitch}")
for index, bterm in enumerate(west):
    y = snap(y_top - index * pitch, origin, step)
    place_pin(bterm, west_layer, die.xMin(), y, horizontal=True)

# Clock at the middle of the north edge, test pins from the west corner on
north_layer = os.environ["PIN_LAYER_NORTH"]
origin, step = track_grid(north_layer, "x")
middle = snap((die.xMin() + die.xMax()) // 2, origin, step)
place_pin(bits("clk")[0], north_layer, middle, die.yMax(), horizontal=False)
north = [bterm for port in north_test for bterm in bits(port)]
x = snap(core.xMin() + 2 * dbu, origin, step)
for bterm in north:
    place_pin(bterm, north_layer, x, die.yMax(), horizontal=False)
    x += 8 * step

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not list(bterm.getBPins())]
if unplaced:
    raise SystemExit(f"pins: {len(unplaced)} ports left without a pin, first {unplaced[0]}")

print(f"pins: {len(west)} on the west edge, {len(north) + 1} on the north edge")
odb.write_db(db, os.environ["OUTPUT"])
