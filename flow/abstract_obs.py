# Replace the obstructions of a block's abstract LEF by covers that depend on
# its outline and pins alone.
#
# write_abstract_lef gives obstructions that follow the block's own shapes,
# so the LEF of the placed slice differs from that of the routed one, and
# the top could route through gaps that the slice's wires fill later. Here
# each routing and cut layer up to the block's top layer is covered over the
# whole outline, less a window around each pin on its own layer, at least
# the layer's spacing to wide metal (the router takes a cover as wide metal:
# 0.072 um on M4 and M5), so that the
# top reaches a pin from outside the block or drops a via onto a supply pin
# and nothing else. The LEF is then the same for every stage of the block
# from the pins on.
#
#   python3 abstract_obs.py IN.lef OUT.lef TOP_LAYER WINDOWS [COVER_LAYER COVER_FILE]
#
# WINDOWS gives the window in um by layer, as M5=0.1,default=0.08.
#
# pdngen joins no strap to a pin on a layer that the LEF obstructs at all, so
# the supply pins' layer (M5) stays open in the LEF. Its cover goes instead
# to COVER_FILE, one 'LAYER x0 y0 x1 y1' line a rectangle in the block's own
# coordinates, for the top to lay as routing blockages after its grid.

import re
import sys

import klayout.db as kdb

DBU = 1000  # LEF database units a micron


def parse(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("abstract_obs: no SIZE in the LEF")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise SystemExit(f"abstract_obs: pin {match.group(1)} has a RECT before its LAYER")
                box = [round(float(value) * DBU) for value in words[1:5]]
                pins.setdefault(layer, []).append(kdb.Box(*box))
    if not pins:
        raise SystemExit("abstract_obs: no pin shapes in the LEF")
    return float(size.group(1)), float(size.group(2)), pins


def main():
    if len(sys.argv) not in (5, 7):
        raise SystemExit(__doc__)
    source, target, top_layer = sys.argv[1], sys.argv[2], sys.argv[3]
    windows = {}
    for item in sys.argv[4].split(","):
        layer, _, value = item.partition("=")
        windows[layer] = float(value)
    if "default" not in windows:
        raise SystemExit("abstract_obs: WINDOWS has no default")
    text = open(source).read()
    width, height, pins = parse(text)
    cover_layer, cover_file = (sys.argv[5], sys.argv[6]) if len(sys.argv) == 7 else (None, None)
    top = int(top_layer.lstrip("M"))
    outline = kdb.Region(kdb.Box(0, 0, round(width * DBU), round(height * DBU)))

    def cover_boxes(layer):
        cover = outline.dup()
        if layer in pins:
            window = windows.get(layer, windows["default"])
            cover -= kdb.Region(pins[layer]).sized(round(window * DBU))
        cover.merge()
        boxes = []
        for polygon in cover.each():
            for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    raise SystemExit(f"abstract_obs: {layer} cover is not a set of rectangles")
                boxes.append(box)
        return boxes

    lines = ["  OBS"]
    for level in range(1, top + 1):
        for layer in ([f"M{level}"] + ([f"V{level}"] if level < top else [])):
            boxes = cover_boxes(layer)
            if not boxes:
                continue
            lines.append(f"    LAYER {layer} ;")
            for box in boxes:
                lines.append(
                    f"      RECT {box.left / DBU:g} {box.bottom / DBU:g} {box.right / DBU:g} {box.top / DBU:g} ;"
                )
    lines.append("  END")

    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start + 1)
    if start < 0 or end < 0:
        raise SystemExit("abstract_obs: no OBS section in the LEF")
    result = text[: start + 1] + "\n".join(lines) + text[end + len("\n  END"):]
    open(target, "w").write(result)
    if cover_file:
        boxes = cover_boxes(cover_layer)
        with open(cover_file, "w") as out:
            out.write(f"# {cover_layer} cover of the block, less windows round its pins, written by flow/abstract_obs.py\n")
            for box in boxes:
                out.write(f"{cover_layer} {box.left / DBU:g} {box.bottom / DBU:g} {box.right / DBU:g} {box.top / DBU:g}\n")
        print(f"abstract_obs: {len(boxes)} {cover_layer} cover rectangles in {cover_file}")
    print(f"abstract_obs: {sum(1 for line in lines if 'RECT' in line)} cover rectangles up to {top_layer}")


if __name__ == "__main__":
    main()
