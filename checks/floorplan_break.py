# Bad input for the floorplan check: swap two west pins and turn one bitmap macro round
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def move_pin(bterm, box):
    layer, rect = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *rect)
    bpin.setPlacementStatus("FIRM")


first = block.findBTerm("in_valid")
second = block.findBTerm("in_ready")
first_box = first.getBPins()[0].getBoxes()[0]
second_box = second.getBPins()[0].getBoxes()[0]
first_rect = (first_box.getTechLayer(), first_box.xMin(), first_box.yMin(), first_box.xMax(), first_box.yMax())
move_pin(first, second_box)
layer, *rect = first_rect
for old in list(second.getBPins()):
    odb.dbBPin_destroy(old)
bpin = odb.dbBPin_create(second)
odb.dbBox_create(bpin, layer, *rect)
bpin.setPlacementStatus("FIRM")

macro = block.findInst("u_bitmap_lo/u_macro")
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")

odb.write_db(db, sys.argv[2])
