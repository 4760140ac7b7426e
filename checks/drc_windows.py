# Which 10 um windows of a die the signoff drc runs checked, run as:
# $PYTHON_EXE checks/drc_windows.py [--complete] LEVEL.gds RUN [RUN ...]
import argparse
import math
import re
import sys
from pathlib import Path

import numpy
import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6


class WindowError(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise WindowError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


class Die:
    def __init__(self, path):
        layout, top = read(path)
        self.name = top.name
        self.box = top.dbbox()
        if self.box.empty():
            raise WindowError(f"{path} has an empty top cell")
        self.columns = math.ceil(self.box.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.box.height() / WINDOW_UM - 1e-9)
        self.width = self.box.width() / self.columns
        self.height = self.box.height() / self.rows

        # The cut adds one tap cell, which may stand outside the window.
        taps = [cell.dbbox() for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]
        if not taps:
            raise WindowError(f"{path} has no tap cell")
        self.tap_width = max(box.width() for box in taps)
        self.tap_height = max(box.height() for box in taps)

    def label(self, column, row):
        return f"x{column}y{row}"

    def spans(self, low, high, origin, size, count, tolerance):
        """Indices of the windows whose enlarged extent touches [low, high] on one axis."""
        first = numpy.ceil((low - origin - MARGIN_UM - tolerance) / size - 1).astype(int)
        last = numpy.floor((high - origin + MARGIN_UM + tolerance) / size).astype(int)
        return numpy.clip(first, 0, count - 1), numpy.clip(last, 0, count - 1), (last >= 0) & (first <= count - 1)

    def place(self, path):
        layout, top = read(path)
        if top.name != self.name:
            raise WindowError(f"{path} is a cut of {top.name}, not of {self.name}")
        boxes = []
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
        for instance in top.each_inst():
            box = instance.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            raise WindowError(f"{path} holds no shape")
        boxes = numpy.array(boxes)
        tolerance = layout.dbu

        # Shapes that touch each window, counted over the grid
        column_first, column_last, column_in = self.spans(boxes[:, 0], boxes[:, 2], self.box.left,
                                                          self.width, self.columns, tolerance)
        row_first, row_last, row_in = self.spans(boxes[:, 1], boxes[:, 3], self.box.bottom,
                                                 self.height, self.rows, tolerance)
        inside = column_in & row_in
        counts = numpy.zeros((self.columns + 1, self.rows + 1), dtype=numpy.int64)
        numpy.add.at(counts, (column_first[inside], row_first[inside]), 1)
        numpy.add.at(counts, (column_last[inside] + 1, row_first[inside]), -1)
        numpy.add.at(counts, (column_first[inside], row_last[inside] + 1), -1)
        numpy.add.at(counts, (column_last[inside] + 1, row_last[inside] + 1), 1)
        counts = counts.cumsum(axis=0).cumsum(axis=1)[:self.columns, :self.rows]

        # The window is the one that every shape touches, but for one tap cell's.
        fits = []
        for column, row in numpy.argwhere(counts >= counts.max()):
            touching = ((column_first <= column) & (column <= column_last) & column_in
                        & (row_first <= row) & (row <= row_last) & row_in)
            strays = boxes[~touching]
            if len(strays):
                width = strays[:, 2].max() - strays[:, 0].min()
                height = strays[:, 3].max() - strays[:, 1].min()
                if width > self.tap_width + tolerance or height > self.tap_height + tolerance:
                    continue
            fits.append((int(column), int(row)))
        if len(fits) != 1:
            best = counts.max()
            raise WindowError(f"{path} fits {len(fits)} windows; the best touches {best} of its {len(boxes)} shapes")
        return fits[0]


def cuts_of(run):
    if not run.is_dir():
        raise WindowError(f"{run} is not a readable folder")
    folder = run / "drc"
    try:
        names = [entry for entry in folder.iterdir() if re.fullmatch(r"window\d+\.gds", entry.name)]
    except OSError as error:
        raise WindowError(f"cannot list {folder}: {error}") from None
    if not names:
        raise WindowError(f"{folder} holds no window*.gds cut")
    return sorted(names, key=lambda entry: int(entry.stem[len("window"):]))


def main():
    parser = argparse.ArgumentParser(description="windows of a die that signoff drc runs have checked")
    parser.add_argument("--complete", action="store_true", help="fail while a window is still unchecked")
    parser.add_argument("gds", help="the level's GDS, as the runs read it")
    parser.add_argument("runs", nargs="+", help="signoff output folders of the level")
    args = parser.parse_args()

    try:
        die = Die(args.gds)
        print(f"drc_windows: {die.name}, die {die.box.width():.3f} x {die.box.height():.3f} um, "
              f"{die.columns} x {die.rows} windows of {die.width:.3f} x {die.height:.3f} um")
        covered = set()
        for run in args.runs:
            cuts = cuts_of(Path(run))
            windows = [die.place(cut) for cut in cuts]
            new = set(windows) - covered
            covered |= set(windows)
            print(f"drc_windows: {run}: {len(cuts)} cuts in {len(set(windows))} windows, {len(new)} new, "
                  f"{len(covered)} covered so far")
    except WindowError as error:
        print(f"drc_windows: FAIL {error}")
        return 2

    # Map with the north row first
    print("drc_windows: map, # checked and . not yet, north row first")
    for row in reversed(range(die.rows)):
        line = "".join("#" if (column, row) in covered else "." for column in range(die.columns))
        print(f"  y{row:<3} {line}")
    everything = [(column, row) for row in range(die.rows) for column in range(die.columns)]
    missing = [window for window in everything if window not in covered]
    print(f"drc_windows: covered {' '.join(die.label(*window) for window in everything if window in covered)}")
    print(f"drc_windows: not covered {' '.join(die.label(*window) for window in missing) or 'none'}")
    print(f"drc_windows: {len(covered)} of {len(everything)} windows covered, {len(missing)} left")
    if args.complete and missing:
        print(f"drc_windows: FAIL {len(missing)} windows are not yet checked")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
