# Slices east of the strip in two rows, SRAMs and top units in the strip by pin order
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def microns(value):
    return int(round(float(value) * dbu))


def instance(name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"macros: no instance {name}")
    return inst


def place(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macros: {inst.getName()} {orient} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")


def on_grid(value, steps, offsets, downward=False):
    """Nearest value at or past the given one that meets value % step == offset for each step."""
    while any((value - offset) % step for step, offset in zip(steps, offsets)):
        value += -1 if downward else 1
    return value


row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
m4_pitch = tech.findLayer("M4").getPitch()
m5_pitch = tech.findLayer("M5").getPitch()
slice_master = db.findMaster("rre_slice")
slice_width = slice_master.getWidth()
slice_height = slice_master.getHeight()
channel = microns(os.environ["CHANNEL"])

# Slices flush with the east, south and north core edges. The north row is
# mirrored about the x axis, so every slice's clock pin faces the middle
# channel. A slice's pins sit on the M4 and M5 tracks in its own frame, so
# each corner is moved onto the grid that keeps them there: a mirrored row
# flips its M4 pins about its height, which is not a whole number of tracks.
m4_origin = block.findTrackGrid(tech.findLayer("M4")).getGridPatternY(0)[0]
x_far = on_grid(core.xMax() - slice_width, (m5_pitch, site_width), (0, core.xMin() % site_width), downward=True)
x_near = on_grid(x_far - channel - slice_width, (m5_pitch, site_width), (0, core.xMin() % site_width))
y_south = on_grid(core.yMin(), (m4_pitch, row_height), (0, core.yMin() % row_height))
mirrored = (2 * m4_origin - slice_height) % m4_pitch
y_north = on_grid(y_south + slice_height + channel, (m4_pitch, row_height), (mirrored, core.yMin() % row_height),
                  downward=True)
if y_north + slice_height > core.yMax():
    raise SystemExit("macros: the north row of slices leaves the core")
place(instance("u_slice0"), "R0", x_near, y_south)
place(instance("u_slice1"), "R0", x_far, y_south)
place(instance("u_slice2"), "MX", x_near, y_north)
place(instance("u_slice3"), "MX", x_far, y_north)

# Staging SRAMs in a column against the strip's east side, below the AHB
# slave and the registers in the north-west, with their pins facing the
# merges. The reissue stages sit north of the completion stage, as their
# pins do on the west edge.
halo = microns(os.environ["MACRO_HALO"])
sram_height = instance("u_cpl_stage/u_macro").getMaster().getHeight()
sram_width = instance("u_cpl_stage/u_macro").getMaster().getWidth()
x_sram = x_near - 2 * halo - sram_width
y = core.yMax() - microns(os.environ["SRAM_TOP_GAP"])
for name in ("u_reissue_stage1/u_macro", "u_reissue_stage0/u_macro", "u_cpl_stage/u_macro"):
    y = on_grid(y - sram_height, (m4_pitch, row_height), (0, core.yMin() % row_height), downward=True)
    place(instance(name), "R0", x_sram, y)
    y -= 2 * halo + 2 * row_height

# Halos as placement blockages
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                              min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))

# The channels between the slices are left to the clock trunk and to the
# repeaters of the far slices' nets. Soft blockages keep the top's logic in
# the strip during global placement and still let repair buffer there.
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rre_slice"]
west_column = min(inst.getBBox().xMin() for inst in slices)
east_column = max(inst.getBBox().xMin() for inst in slices)
south_row = min(inst.getBBox().yMin() for inst in slices)
north_row = max(inst.getBBox().yMin() for inst in slices)
near_east = max(inst.getBBox().xMax() for inst in slices if inst.getBBox().xMin() == west_column)
south_top = max(inst.getBBox().yMax() for inst in slices if inst.getBBox().yMin() == south_row)
channels = [(near_east, core.yMin(), east_column, core.yMax()),
            (west_column - halo, south_top, core.xMax(), north_row)]
for x_low, y_low, x_high, y_high in channels:
    odb.dbBlockage_create(block, x_low, y_low, x_high, y_high).setSoft()
    print(f"macros: channel kept free from {x_low / dbu:.1f} {y_low / dbu:.1f} to {x_high / dbu:.1f} {y_high / dbu:.1f}")

# Top units seeded in bands of the strip that follow their pins on the
# west edge: a placement lane per band in the south, the AHB slave and
# registers in the north. Global placement starts from these seeds rather
# than fencing them, because it diverges on regions in the narrow strip
# beside the SRAM column. The crossbar, allocation and merges follow their
# own pins.
strip_east = x_near - halo
for band in os.environ["STRIP_BANDS"].split():
    patterns, low, high = band.split(":")
    members = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
               and any(inst.getName().startswith(pattern + "/") for pattern in patterns.split(","))]
    if not members:
        raise SystemExit(f"macros: no cells under {patterns}")
    y_low = core.yMin() + int(float(low) * core.dy())
    y_high = core.yMin() + int(float(high) * core.dy())
    for index, inst in enumerate(members):
        x = core.xMin() + (index * 7919) % (strip_east - core.xMin() - microns(1))
        y = y_low + (index * 104729) % (y_high - y_low - microns(0.3))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    print(f"macros: {len(members)} cells of {patterns} seeded between {y_low / dbu:.1f} and {y_high / dbu:.1f} um")

odb.write_db(db, os.environ["OUTPUT"])
