# Top pins: wide ports on the west edge in the neighbours' order, control on the north edge
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Frozen order from south to north, within a lane valid, ready, then data
west_ports = []
for lane in range(4):
    west_ports += [f"place{lane}_valid", f"place{lane}_ready", f"place{lane}_data"]
for lane in range(4):
    west_ports += [f"desc{lane}_valid", f"desc{lane}_ready", f"desc{lane}_data"]
for interface in ("issue", "cpl", "reissue"):
    west_ports += [f"{interface}_valid", f"{interface}_ready", f"{interface}_data"]

# North edge from the west corner: the AHB slave's clock, reset and bus,
# then the core reset and scan. clk enters above the channel between the
# slice columns.
north_ports = ["fab_clk", "fab_rst_n", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite",
               "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata", "ahb_hready", "ahb_hrdata",
               "ahb_hreadyout", "ahb_hresp", "rst_n", "scan_en", "scan_in", "scan_out"]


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
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if direction == "y":
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin, step


# West pins on every third M4 track, centred on the edge
west_layer = os.environ["PIN_LAYER_WEST"]
west = [bterm for port in west_ports for bterm in bits(port)]
origin, step = track_grid(west_layer, "y")
pitch = 3 * step
span = (len(west) - 1) * pitch
if span > die.dy() - 2 * step:
    raise SystemExit(f"pins: {len(west)} west pins need {span / dbu:.1f} um, the edge has {die.dy() / dbu:.1f}")
first = (die.yMin() + die.yMax() - span) // 2
first = origin + ((first - origin) // step) * step
for index, bterm in enumerate(west):
    place_pin(bterm, west_layer, die.xMin(), first + index * pitch, horizontal=True)

# North pins from the west corner, four M5 tracks apart
north_layer = os.environ["PIN_LAYER_NORTH"]
origin, step = track_grid(north_layer, "x")
north = [bterm for port in north_ports for bterm in bits(port)]
x = origin + ((core.xMin() + dbu - origin) // step) * step
for bterm in north:
    place_pin(bterm, north_layer, x, die.yMax(), horizontal=False)
    x += 4 * step

# clk above the channel between the slice columns
slice_width = db.findMaster("rre_slice").getWidth()
strip = core.dx() - 2 * slice_width - int(float(os.environ["CHANNEL"]) * dbu)
channel_middle = core.xMin() + strip + slice_width + int(float(os.environ["CHANNEL"]) * dbu) // 2
place_pin(bits("clk")[0], north_layer, origin + ((channel_middle - origin) // step) * step, die.yMax(),
          horizontal=False)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not list(bterm.getBPins())]
if unplaced:
    raise SystemExit(f"pins: {len(unplaced)} ports left without a pin, first {unplaced[0]}")

print(f"pins: {len(west)} on the west edge from {first / dbu:.3f} um, {len(north) + 1} on the north edge")
odb.write_db(db, os.environ["OUTPUT"])
