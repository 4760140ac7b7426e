# Drawing metal at the pins of a level's GDS, as a mask made from the
# drawing datatypes would see it, run as:
# $PYTHON_EXE checks/gds_pins.py [--block CELL ...] [--kit KIT.gds ...] LEVEL.gds
import argparse
import sys
import time
from collections import Counter

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


class PinError(Exception):
    pass


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise PinError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PinError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def pin_layers(layout):
    """Metal number and pin layer index of every pin datatype in the layout."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            found[info.layer] = index
    return found


def drawing(layout, number):
    return layout.find_layer(number, DRAWING_DATATYPE)


def pin_shapes(cell, index):
    shapes = db.Region(cell.shapes(index))
    shapes.merged_semantics = False
    return list(shapes.each())


def own_pins(layout, top, layers):
    """Per metal: the level's own pins, and those not wholly on drawing metal."""
    rows = {}
    for number, index in sorted(layers.items()):
        pins = pin_shapes(top, index)
        if not pins:
            continue
        metal = drawing(layout, number)
        bare = empty = 0
        for pin in pins:
            under = db.Region()
            if metal is not None:
                under = db.Region(top.begin_shapes_rec_overlapping(metal, pin.bbox()))
            left = db.Region(pin) - under
            if not left.is_empty():
                bare += 1
                if (db.Region(pin) & under).is_empty():
                    empty += 1
        rows[number] = (len(pins), bare, empty)
    return rows


def block_joins(layout, top, block, layers):
    """Per metal: the block's pins that a wire of the level above reaches, and
    those where that wire meets the block's own drawing metal only through
    the pin shape, since on the drawing datatype the two do not touch."""
    places = []
    iterator = top.begin_instances_rec()
    iterator.targets = [block.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == block.cell_index():
            places.append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    if not places:
        raise PinError(f"{top.name} places no {block.name}")

    rows = {}
    for number, index in sorted(layers.items()):
        pins = pin_shapes(block, index)
        metal = drawing(layout, number)
        if not pins or metal is None:
            continue
        reached = alone = 0
        for place in places:
            for pin in pins:
                shape = pin.transformed(place)
                box = shape.bbox()

                # The level's own wires, without the blocks' layout
                outside = top.begin_shapes_rec_overlapping(metal, box)
                outside.unselect_cells([block.cell_index()])
                above = db.Region(outside).interacting(db.Region(shape))
                if above.is_empty():
                    continue
                reached += 1

                inside = db.Region(block.begin_shapes_rec_overlapping(metal, pin.bbox())).transformed(place)
                inside = inside.interacting(db.Region(shape))
                if inside.is_empty() or above.interacting(inside).is_empty():
                    alone += 1
        rows[number] = (len(pins) * len(places), reached, alone)
    return len(places), rows


def shape_keys(cell, index):
    keys = Counter()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            keys[("text", shape.text.string, str(shape.text.trans))] += 1
        else:
            keys[str(shape.polygon)] += 1
    return keys


def kit_cells(paths):
    """Shapes of each cell of the kit's GDS files, layer by layer."""
    cells = {}
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise PinError(f"cannot read the kit's {path}: {error}") from None
        for cell in layout.each_cell():
            cells[cell.name] = {(layout.get_info(index).layer, layout.get_info(index).datatype): shape_keys(cell, index)
                                for index in layout.layer_indexes()}
    return cells


def doubled(layout, top, kit):
    """Cells of the top's tree, and the shapes that stand twice in one cell
    on one layer. A kit cell may hold a shape twice where the kit's own GDS
    does; more than that counts."""
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    total = 0
    twice = Counter()
    kit_twice = 0
    for cell in cells:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys = shape_keys(cell, index)
            total += sum(keys.values())
            extra = sum(count - 1 for count in keys.values())
            if cell.name in kit:
                own = kit[cell.name].get((info.layer, info.datatype), Counter())
                allowed = sum(count - 1 for count in own.values())
                kit_twice += min(extra, allowed)
                if keys != own:
                    twice[cell.name] += max(extra - allowed, 1)
            elif extra:
                twice[cell.name] += extra
    renamed = sorted(cell.name for cell in cells if "$" in cell.name)
    return len(cells), total, twice, kit_twice, renamed


def main():
    parser = argparse.ArgumentParser(description="drawing metal under every pin of a level's GDS")
    parser.add_argument("--block", action="append", default=[], metavar="CELL",
                        help="a block placed in the level, whose pins the level's wires reach")
    parser.add_argument("--kit", action="append", default=[], metavar="GDS",
                        help="the kit's cell GDS, whose cells must stand as drawn there")
    parser.add_argument("gds")
    args = parser.parse_args()

    start = time.time()
    try:
        layout, top = load(args.gds)
        layers = pin_layers(layout)
        if not layers:
            raise PinError(f"{args.gds} has no pin datatype {PIN_DATATYPE}")
        names = {number: f"M{number // 10}" for number in layers}
        print(f"gds_pins: {args.gds} ({top.name}), pins on datatype {PIN_DATATYPE}, "
              f"metal on datatype {DRAWING_DATATYPE}; pin shapes are read only to find the pins")

        failures = []
        rows = own_pins(layout, top, layers)
        if not rows:
            raise PinError(f"{top.name} has no pin of its own")
        for number, (pins, bare, empty) in rows.items():
            print(f"  {top.name:12} {names[number]:4} {pins:6} pins, {bare:6} not wholly on drawing metal, "
                  f"{empty} with none under them")
            if bare:
                failures.append(f"{bare} of {top.name}'s {names[number]} pins not wholly on drawing metal")

        for name in args.block:
            block = layout.cell(name)
            if block is None or block.cell_index() == top.cell_index():
                raise PinError(f"{args.gds} has no cell {name} below {top.name}")
            count, joins = block_joins(layout, top, block, layers)
            if not joins:
                raise PinError(f"{name} has no pin on a metal that {top.name} draws")
            for number, (pins, reached, alone) in joins.items():
                print(f"  {name:12} {names[number]:4} {pins:6} pins in {count} places, {reached:6} reached by "
                      f"{top.name}'s wires, {alone} joined only through the pin shape")
                if alone:
                    failures.append(f"{alone} joins of {top.name}'s {names[number]} wires to {name} "
                                    f"only through the pin shape")
            joined = sum(row[2] for row in joins.values())
            print(f"gds_pins: {joined} joins to {name} rest on a pin shape alone")

        cells, shapes, twice, kit_twice, renamed = doubled(layout, top, kit_cells(args.kit))
        print(f"gds_pins: {cells} cells, {shapes} shapes in them, {sum(twice.values())} shapes twice in one cell "
              f"and layer, or kit cells unlike the kit's, in {len(twice)} cells; "
              f"{kit_twice} shapes twice in kit cells as the kit's own GDS has them")
        for name, count in twice.most_common(5):
            print(f"  {name:30} {count} shapes twice")
        if twice:
            failures.append(f"{sum(twice.values())} shapes twice in {len(twice)} cells")
        if renamed:
            failures.append(f"{len(renamed)} cells renamed on a clash, first {renamed[0]}")
    except PinError as error:
        print(f"gds_pins: FAIL {error}")
        return 2

    print(f"gds_pins: {time.time() - start:.0f} s")
    for failure in failures:
        print(f"gds_pins: FAIL {failure}")
    if failures:
        return 1
    print("gds_pins: PASS every pin on drawing metal, every join on drawing metal, no shape twice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
