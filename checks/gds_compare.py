# Layer-by-layer compare of two steppings' GDS, run as:
# $PYTHON_EXE checks/gds_compare.py --layers LYP [--names B,C] [--leave-out CELL] A.gds B.gds
import argparse
import re
import sys
import time

import klayout.db as db

# Layers below M1 in the kit's map: wells, fins, gates, diffusion, the
# middle-of-line LIG, LISD and V0, and the implant and marker layers. A
# metal-only stepping leaves every one of them as it was.
FRONT_END = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
             "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "P_SUB", "BOUNDARY", "TEXT", "Die"}

# M1 carries the cells' pins, and the router's V1 vias land on it, so a new
# connection to a spare draws on M1. The kit's map gives M1 the purposes of
# the routing metals, so it is counted with them.
INTERCONNECT = re.compile(r"M[1-9]|V[1-9]")

# Layers that the stream step writes beyond the kit's map: the die area of
# the DEF reader's map, and the placement blockages, which the reader puts
# on the first free number. Both belong to the floorplan.
FLOORPLAN = {(235, 0): "DIEAREA", (31, 0): "placement blockage"}

PIN_DATATYPE = 251


class CompareError(Exception):
    pass


def kit_layers(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CompareError(f"cannot read the layer map {path}: {error}") from None
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        found = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<\s]+)\s+([^<\s]+)", entry)
        if found:
            number, datatype, name, purpose = found.groups()
            names[(int(number), int(datatype))] = (name, purpose)
    if not names:
        raise CompareError(f"no named layer in {path}")
    return names


def classify(key, names):
    if key in names:
        name, purpose = names[key]
        if name in FRONT_END:
            return f"{name}.{purpose}", "front-end"
        if INTERCONNECT.fullmatch(name):
            return f"{name}.{purpose}", "interconnect"
        raise CompareError(f"layer {key[0]}/{key[1]} ({name}) is in neither group")
    if key in FLOORPLAN:
        return FLOORPLAN[key], "front-end"
    raise CompareError(f"layer {key[0]}/{key[1]} is not in the kit's map")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def leave_out(layout, top, name, path):
    """Delete every instance of the cell from the layout in memory and
    return where they stood, so that the rest can be compared alone."""
    cell = layout.cell(name)
    if cell is None or cell.cell_index() == top.cell_index():
        raise CompareError(f"{path} has no cell {name} below {top.name}")
    places = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell.cell_index():
            places.append((iterator.dtrans() * iterator.inst_dtrans()).to_s())
        iterator.next()
    if not places:
        raise CompareError(f"{path} places no {name}")
    for parent in list(cell.each_parent_cell()):
        doomed = [inst for inst in layout.cell(parent).each_inst() if inst.cell_index == cell.cell_index()]
        for inst in doomed:
            inst.delete()
    return sorted(places)


def region(layout, top, index, store=None):
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    return db.Region(iterator, store) if store is not None else db.Region(iterator)


def texts(top, index):
    if index is None:
        return set()
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def layout_free_cells(layout, top):
    """Placements of cells that hold no shapes at all, such as the SRAM
    models, which a shape compare can't see."""
    empty = {index for index in top.called_cells() if layout.cell(index).is_empty()}
    placed = {}
    if not empty:
        return placed
    iterator = top.begin_instances_rec()
    iterator.targets = list(empty)
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.cell_index() in empty:
            where = (iterator.dtrans() * iterator.inst_dtrans()).to_s()
            placed.setdefault(cell.name, []).append(where)
        iterator.next()
    return {name: sorted(places) for name, places in placed.items()}


def compare(args):
    names = kit_layers(args.layers)
    start = time.time()
    layout_a, top_a = load(args.a)
    layout_b, top_b = load(args.b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CompareError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    first, second = args.names
    print(f"gds_compare: {first} {args.a} ({top_a.name}), {second} {args.b} ({top_b.name}), dbu {layout_a.dbu}")

    # Cells left out
    moved_blocks = []
    for name in args.leave_out:
        places_a = leave_out(layout_a, top_a, name, args.a)
        places_b = leave_out(layout_b, top_b, name, args.b)
        print(f"  {name:22} {'':7} {'left out':12} {len(places_a)} in {first}, {len(places_b)} in {second}, "
              f"{'same' if places_a == places_b else 'moved'}")
        for where in places_a:
            print(f"  {'':22} {'':7} {'':12} {where}")
        if places_a != places_b:
            moved_blocks.append(name)

    keys = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    classes = {key: classify(key, names) for key in keys}

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    pin_rows = []
    not_pins = []
    for key in sorted(keys, key=lambda item: (classes[item][1] != "front-end", item)):
        label, group = classes[key]
        index_a = layout_a.find_layer(*key)
        index_b = layout_b.find_layer(*key)
        deep_a = region(layout_a, top_a, index_a, store)
        deep_b = region(layout_b, top_b, index_b, store)
        shapes_differ = not (deep_a ^ deep_b).is_empty()
        texts_a = texts(top_a, index_a)
        texts_b = texts(top_b, index_b)
        removed = added = 0
        counts = ""
        if shapes_differ or args.pins_to_drawing:
            flat_a = region(layout_a, top_a, index_a)
            flat_b = region(layout_b, top_b, index_b)
            flat_a.merged_semantics = False
            flat_b.merged_semantics = False
            removed = flat_a.not_in(flat_b).count()
            added_shapes = flat_b.not_in(flat_a)
            added = added_shapes.count()
            if shapes_differ and removed + added == 0:
                raise CompareError(f"{label} differs in area but no shape differs")
            if args.pins_to_drawing:
                # Region.count() still counts the instances that leave_out
                # deleted, so the shapes are counted one by one.
                counts = f", {sum(1 for _ in flat_a.each())} and {sum(1 for _ in flat_b.each())} shapes flat"
                extra = added
                if added and key[1] == 0:
                    pins = region(layout_b, top_b, layout_b.find_layer(key[0], PIN_DATATYPE))
                    pins.merged_semantics = False
                    extra = added_shapes.not_in(pins).count()
                if extra or removed:
                    not_pins.append((label, key, removed, extra))
                elif added:
                    pin_rows.append((label, key, added))
        removed += len(texts_a - texts_b)
        added += len(texts_b - texts_a)
        rows.append((label, key, group, removed, added))
        print(f"  {label:22} {key[0]:3}/{key[1]:<3} {group:12} "
              f"{'same' if removed + added == 0 else f'{removed} removed, {added} added'}{counts}", flush=True)

    cells_a = layout_free_cells(layout_a, top_a)
    cells_b = layout_free_cells(layout_b, top_b)
    moved_cells = []
    for name in sorted(set(cells_a) | set(cells_b)):
        places_a, places_b = cells_a.get(name, []), cells_b.get(name, [])
        print(f"  {name:22} {'':7} {'placement':12} {len(places_a)} in {first}, {len(places_b)} in {second}, "
              f"{'same' if places_a == places_b else 'moved'}")
        if places_a != places_b:
            moved_cells.append(name)

    # With cells left out, what remains must match on every layer, but for
    # pin shapes put on the drawing datatype where those are allowed.
    front = [row for row in rows if row[2] == "front-end" and row[3] + row[4]]
    metal = [row for row in rows if row[2] == "interconnect" and row[3] + row[4]]
    if args.pins_to_drawing:
        for label, key, added in pin_rows:
            print(f"gds_compare: {label} {key[0]}/{key[1]}: {added} shapes added, each a pin shape of {second}")
        for label, key, removed, extra in not_pins:
            print(f"gds_compare: FAIL interconnect {label} {key[0]}/{key[1]}: {removed} shapes removed, "
                  f"{extra} added that are no pin shape of {second}")
        explained = {(label, key) for label, key, _ in pin_rows}
        metal = [row for row in metal if (row[0], row[1]) not in explained]
    outside = " outside " + ", ".join(args.leave_out) if args.leave_out else ""
    print(f"gds_compare: {len(rows)} layers{outside} in {time.time() - start:.0f} s, "
          f"{len(front)} front-end and {len(metal)} interconnect layers differ")
    for label, key, _, removed, added in metal:
        print(f"gds_compare: {'FAIL ' if args.leave_out or args.pins_to_drawing else ''}interconnect {label} {key[0]}/{key[1]}: "
              f"{removed + added} shapes changed ({removed} removed, {added} added)")
    for label, key, _, removed, added in front:
        print(f"gds_compare: FAIL front-end {label} {key[0]}/{key[1]}: {removed + added} shapes changed "
              f"({removed} removed, {added} added)")
    for name in moved_blocks + moved_cells:
        print(f"gds_compare: FAIL {name} instances are not where they were")
    if front or moved_cells or moved_blocks or not_pins or ((args.leave_out or args.pins_to_drawing) and metal):
        return 1
    if args.pins_to_drawing:
        print(f"gds_compare: PASS no layer differs{outside} but for {len(pin_rows)} metals' pin shapes "
              f"on their drawing datatype in {second}")
    elif args.leave_out:
        print(f"gds_compare: PASS no layer differs{outside}")
    else:
        print("gds_compare: PASS no front-end layer differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer compare of two GDS files")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--names", default="A,B", help="the two steppings, as the report calls them")
    parser.add_argument("--leave-out", action="append", default=[], metavar="CELL",
                        help="compare without the instances of CELL, which must stand in the same places")
    parser.add_argument("--pins-to-drawing", action="store_true",
                        help="allow shapes added on a metal's drawing datatype that are pin shapes of the second")
    parser.add_argument("a")
    parser.add_argument("b")
    args = parser.parse_args()
    args.names = args.names.split(",")
    if len(args.names) != 2 or not all(args.names):
        print(f"gds_compare: FAIL --names takes two names, not {','.join(args.names)}")
        return 2
    try:
        return compare(args)
    except CompareError as error:
        print(f"gds_compare: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
