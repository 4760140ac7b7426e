# The flow's KLayout deck on each window of a die that no sign-off drc run
# has checked, judged by the rules that sign-off's drc counted as stock
# markers, run as:
# $PYTHON_EXE checks/drc_cover.py --deck DECK --work DIR --jobs N [--stock-from OTHER_RUN ...] \
#   LEVEL.gds SIGNOFF_RUN [RUN ...]
#
# Sign-off's drc checks a draw of the die's windows, and its draws do not
# reach every window (runs/drc_windows.rst). This check stands in for the
# windows left. SIGNOFF_RUN is the level's own sign-off run, passed, on the
# same GDS; it and the further RUNs (--seed draws) give the windows already
# checked. Each window left is clipped from the GDS with a margin, made flat,
# without the pin datatype, as a mask is made, and run through the deck
# alone; a clip with the same shapes as one already run, at this level or
# another, takes that run's report. A marker that touches the window counts;
# one that lies wholly in the margin belongs to a neighbouring window, and
# the clip's cut edges make markers there. A counted marker passes only in
# a stock rule, one that the level's sign-off run or another passed run of
# the project (--stock-from) listed as stock; any other fails with its place.
#
# A clip holds too little for the latch-up rule (ACTIVE.LUP.1: at most 30 um
# from an active that forms a device to a bulk or well contact), since a
# window without a contact of its own fails it. Its markers in the windows
# are set aside, and the rule is judged over the whole die here, by the
# deck's layers and its rule's text: every part of every device lies within
# 30 um of a contact (for n devices active & pselect outside nwell, for p
# devices active & nselect inside nwell). The deck's own form sizes every
# device by 30 um and merges them; over the whole slice it grew past 10 GB
# and was stopped by the system, so the whole deck can't run over the die
# either (runs/drc_windows.rst).
import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

from drc_windows import Die, WindowError, cuts_of

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class CoverError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, gds=None):
    """The stock rules of a passed sign-off drc, on this same GDS where one is given."""
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise CoverError(f"cannot read {folder / 'report.json'}: {error}") from None
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise CoverError(f"{folder} holds no drc check")
    if drc.get("status") != "pass":
        raise CoverError(f"{folder}: sign-off's drc is {drc.get('status')}, not pass")
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations != 0:
        raise CoverError(f"{folder}: sign-off's drc counts {violations} violations")
    stock = drc.get("figures", {}).get("drc_stock_markers", {}).get("value")
    if not isinstance(stock, int):
        raise CoverError(f"{folder}: sign-off's drc gives no count of stock markers")
    # The level's own GDS among those that sign-off read (a top reads its slice's too)
    digests = [value for name, value in report.get("inputs", {}).items()
               if gds and name.endswith(".gds") and Path(name).resolve() == Path(gds).resolve()]
    if gds and len(digests) != 1:
        raise CoverError(f"{folder}: sign-off did not read {gds}")
    if gds and digests[0] != sha256(gds):
        raise CoverError(f"{gds} is not the GDS that {folder} judged")

    # Every marker that sign-off lists lies in a stock rule, since it counted no violation.
    listing = folder / "drc" / "violations.txt"
    try:
        lines = listing.read_text().splitlines()
    except OSError as error:
        raise CoverError(f"cannot read {listing}: {error}") from None
    rules = Counter()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or not all(NUMBER.fullmatch(field) for field in fields[1:]):
            raise CoverError(f"{listing}:{number}: unparsed line: {line!r}")
        rules[fields[0]] += 1
    if sum(rules.values()) != stock:
        raise CoverError(f"{listing} lists {sum(rules.values())} markers, sign-off counted {stock}")
    return report.get("top"), rules


def rule_name(name, description):
    """The rule's name as sign-off lists it. The flow's deck names a few
    outputs by their description alone (a blank name, whose description
    starts with the rule), or by the rule written twice and the description
    after it."""
    name = (name or "").strip()
    if not name:
        name = (description or "").split(" : ", 1)[0].strip()
    elif " : " in name:
        name = name.split(" : ", 1)[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    if not name or " " in name:
        raise CoverError(f"a rule without a readable name: {name!r}, {description!r}")
    return name


def markers(path):
    """(rule, cell, box in um) of each marker in a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CoverError(f"cannot read {path}: {error}") from None
    top = root.findtext("top-cell")
    categories = {entry.findtext("name"): rule_name(entry.findtext("name"), entry.findtext("description"))
                  for entry in root.iterfind("categories/category")}
    if not categories:
        raise CoverError(f"{path} has no rule: the deck did not run to its end")
    found = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "")[1:-1]
        if category not in categories:
            raise CoverError(f"{path}: a marker of an unknown rule {category!r}")
        rule = categories[category]
        values = [value.text or "" for value in item.iterfind("values/value")]
        numbers = [float(number) for value in values for number in NUMBER.findall(value.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise CoverError(f"{path}: a marker of {rule} without a readable place: {values!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, item.findtext("cell"), (min(xs), min(ys), max(xs), max(ys))))
    return top, categories, found


# Wider than the 0.6 um that sign-off's cuts take round a window, and than
# the reach of any rule but the latch-up rule's, which a clip can only make
# stricter, since a clip adds no tap.
MARGIN_UM = 1.0


PIN_DATATYPE = 251


def content_key(layout, deck_digest):
    """SHA-256 of a flat clip's shapes, layer by layer, and of the deck, so
    that a clip of another level or stepping with the same shapes in the
    same places takes the same deck report."""
    digest = hashlib.sha256(deck_digest.encode())
    top = layout.top_cells()[0]
    digest.update(top.name.encode())
    for index in sorted(layout.layer_indexes(), key=lambda item: (layout.get_info(item).layer,
                                                                  layout.get_info(item).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape.text) if shape.is_text() else str(shape.polygon)
                        for shape in top.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
            digest.update("\n".join(shapes).encode())
    return digest.hexdigest()


def clip_windows(gds, die, windows, work, deck_digest):
    """One flat GDS a window, named as the level's top cell, with the pin
    datatype left out, since a mask is made from the drawing datatypes;
    and the content key of each."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(die.name)
    paths, keys = {}, {}
    for column, row in windows:
        x = die.box.left + column * die.width
        y = die.box.bottom + row * die.height
        box = db.DBox(x - MARGIN_UM, y - MARGIN_UM, x + die.width + MARGIN_UM, y + die.height + MARGIN_UM)
        clipped = layout.cell(layout.clip(top.cell_index(), box))
        clipped.flatten(True)
        single = db.Layout()
        single.dbu = layout.dbu
        target = single.create_cell(die.name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != PIN_DATATYPE:
                target.shapes(single.layer(info)).insert(clipped.shapes(index))
        path = work / f"{die.label(column, row)}.gds"
        single.write(str(path))
        paths[(column, row)] = path
        keys[(column, row)] = content_key(single, deck_digest)
        layout.delete_cell(clipped.cell_index())
    return paths, keys


class Store:
    """Deck reports by content key, shared by every level's run. A key that
    another run is working on is taken up again after the rest, so levels
    that run side by side do not run the same clip twice."""

    def __init__(self, folder):
        self.folder = folder
        folder.mkdir(parents=True, exist_ok=True)

    def report(self, key):
        return self.folder / f"{key}.lyrdb"

    def claim(self, key):
        lock = self.folder / f"{key}.lock"
        try:
            with open(lock, "x") as stream:
                stream.write(f"{os.getpid()}\n")
            return True
        except FileExistsError:
            try:
                owner = int(lock.read_text().split()[0])
                os.kill(owner, 0)
            except (OSError, ValueError, IndexError):
                lock.unlink(missing_ok=True)
                return self.claim(key)
            return False

    def keep(self, key, report):
        stored = self.report(key)
        shutil.copyfile(report, stored.with_suffix(".new"))
        os.replace(stored.with_suffix(".new"), stored)
        (self.folder / f"{key}.lock").unlink(missing_ok=True)

    def release(self, key):
        (self.folder / f"{key}.lock").unlink(missing_ok=True)


LATCH_UP = "ACTIVE.LUP.1"
LATCH_UP_UM = 30.0


def latch_up(gds):
    """Area (um2) of n and p devices farther than 30 um from every contact of their kind."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cells()[0]

    def layer(number):
        return db.Region(top.begin_shapes_rec(layout.layer(number, 0)))

    # The deck's layer numbers: nwell 1, gate 7, active 11, nselect 12, pselect 13
    nwell, gate, active, nselect, pselect = layer(1), layer(7), layer(11), layer(12), layer(13)
    devices = active.interacting(gate)
    reach = int(round(LATCH_UP_UM / layout.dbu))
    result = {}
    for kind, device, contact in (("n", devices & nselect, (active & pselect) - nwell),
                                  ("p", devices & pselect, active & nselect & nwell)):
        if device.is_empty() or contact.is_empty():
            raise CoverError(f"{gds} has no {kind} devices or no contacts for them")
        far = device - contact.sized(reach)
        result[kind] = (device.count(), contact.count(), far.area() * layout.dbu ** 2, far.bbox().to_dtype(layout.dbu))
    return result


def run_deck(deck, gds):
    report = gds.with_suffix(".lyrdb")
    log = report.with_suffix(".log")
    report.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds.resolve()}",
                                 "-rd", f"report_file={report.resolve()}"],
                                cwd=gds.parent, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CoverError(f"the deck stopped with {result.returncode} on {gds} (see {log})")
    return report


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on each window that sign-off has not checked")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--work", required=True, help="folder for the clips and their reports, emptied of them first")
    parser.add_argument("--jobs", type=int, default=4, help="decks run side by side")
    parser.add_argument("--store", help="folder of deck reports by content key, shared by the levels' runs "
                        "(default: a folder in --work)")
    parser.add_argument("--windows", help="these windows (xCyR, with commas) in place of those left, for a bad input")
    parser.add_argument("--stock-from", action="append", default=[],
                        help="another passed sign-off run, of any level, whose stock markers' rules count as stock")
    parser.add_argument("gds", help="the level's GDS, as sign-off read it")
    parser.add_argument("signoff", help="the level's own sign-off run folder")
    parser.add_argument("runs", nargs="*", help="further sign-off runs of the level (--seed draws)")
    args = parser.parse_args()

    work = Path(args.work)
    try:
        die = Die(args.gds)
        # Named windows claim no coverage, so the run may judge another GDS of the level.
        top, stock = signoff_run(Path(args.signoff), None if args.windows else args.gds)
        if top != die.name:
            raise CoverError(f"{args.signoff} judged {top}, the GDS's top cell is {die.name}")
        # Sign-off lists a marker as stock only in a rule that stock blocks break
        # too, so a rule that any passed run of the project lists is one of those.
        own_stock = set(stock)
        others = {}
        for run in args.stock_from:
            for rule in signoff_run(Path(run))[1]:
                if rule not in own_stock:
                    others.setdefault(rule, []).append(Path(run).name)
        stock = own_stock | set(others)
        covered = set()
        for run in [args.signoff] + args.runs:
            covered |= {die.place(cut) for cut in cuts_of(Path(run))}
        everything = [(column, row) for row in range(die.rows) for column in range(die.columns)]
        if args.windows:
            labels = {die.label(*window): window for window in everything}
            unknown = [name for name in args.windows.split(",") if name not in labels]
            if unknown:
                raise CoverError(f"no window {', '.join(unknown)} on {die.name}")
            left = [labels[name] for name in args.windows.split(",")]
        else:
            left = [window for window in everything if window not in covered]
        print(f"drc_cover: {die.name}, {die.columns} x {die.rows} windows of {die.width:.3f} x {die.height:.3f} um; "
              f"sign-off checked {len(covered)}, {len(left)} left for the deck, each with {MARGIN_UM} um round it")
        print(f"drc_cover: stock rules of {die.name}'s sign-off run: {', '.join(sorted(own_stock))}")
        for rule in sorted(others):
            print(f"drc_cover: stock rule {rule} from the sign-off runs of {', '.join(sorted(set(others[rule])))}")
        work.mkdir(parents=True, exist_ok=True)
        for stale in list(work.glob("x*y*.*")):
            stale.unlink()
        store = Store(Path(args.store) if args.store else work / "store")
        deck_digest = sha256(args.deck)
        latch = latch_up(args.gds)
        clips, keys = clip_windows(args.gds, die, left, work, deck_digest)
        stored = [window for window in clips if store.report(keys[window]).exists()]
        print(f"drc_cover: {len(stored)} windows have a deck report on the same shapes in {store.folder}, "
              f"{len(clips) - len(stored)} go to the deck unless a run beside this one reports them first")

        queue = collections.deque(clips)
        guard = threading.Lock()
        reports = {}
        ran = Counter()

        def work_through():
            while True:
                with guard:
                    if not queue:
                        return
                    window = queue.popleft()
                key = keys[window]
                report = clips[window].with_suffix(".lyrdb")
                if store.report(key).exists():
                    shutil.copyfile(store.report(key), report)
                    reports[window] = report
                    with guard:
                        ran["stored"] += 1
                    continue
                if not store.claim(key):
                    with guard:
                        queue.append(window)
                        ran["deferred"] += 1
                        wait = ran["deferred"] > len(queue)
                    if wait:
                        time.sleep(2)
                    continue
                with guard:
                    ran["deferred"] = 0
                try:
                    run_deck(args.deck, clips[window])
                    markers(report)
                except CoverError:
                    store.release(key)
                    raise
                store.keep(key, report)
                reports[window] = report
                with guard:
                    ran["deck"] += 1

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for future in [pool.submit(work_through) for _ in range(args.jobs)]:
                future.result()
        print(f"drc_cover: {ran['deck']} windows run through the deck here, {ran['stored']} reports taken "
              f"from the store")
    except (CoverError, WindowError) as error:
        print(f"drc_cover: FAIL {error}")
        return 2

    failures = []
    stock_counts = Counter()
    set_aside = Counter()
    for kind, (devices, contacts, far, box) in latch.items():
        print(f"drc_cover: {LATCH_UP} over the whole die, {kind} devices: {devices} actives, {contacts} contacts, "
              f"{far:.4f} um2 farther than {LATCH_UP_UM:.0f} um")
        if far > 0:
            failures.append(("whole die", LATCH_UP, box.left, box.bottom, box.right, box.top))
    for window in left:
        column, row = window
        core = db.DBox(die.box.left + column * die.width, die.box.bottom + row * die.height,
                       die.box.left + (column + 1) * die.width, die.box.bottom + (row + 1) * die.height)
        try:
            deck_top, categories, found = markers(reports[window])
        except CoverError as error:
            print(f"drc_cover: FAIL {error}")
            return 2
        if deck_top != die.name:
            print(f"drc_cover: FAIL {reports[window]} is of {deck_top}, not of {die.name}")
            return 2
        for rule, cell, (x0, y0, x1, y1) in found:
            if cell != die.name:
                print(f"drc_cover: FAIL {reports[window]}: a marker in cell {cell} of a flat clip")
                return 2
            if not core.overlaps(db.DBox(x0, y0, x1, y1)):
                continue
            if rule == LATCH_UP:
                set_aside[rule] += 1
            elif rule in stock:
                stock_counts[rule] += 1
            else:
                failures.append((die.label(*window), rule, x0, y0, x1, y1))

    print(f"drc_cover: {len(left)} windows run through the deck, "
          f"{sum(stock_counts.values())} markers in stock rules, {len(failures)} in others")
    for rule in sorted(stock_counts):
        print(f"  {rule:<20} {stock_counts[rule]:>8}  stock, not judged")
    for rule in sorted(set_aside):
        print(f"  {rule:<20} {set_aside[rule]:>8}  set aside, judged over the whole die")
    for rule in sorted({failure[1] for failure in failures}):
        places = [failure for failure in failures if failure[1] == rule]
        print(f"  {rule:<20} {len(places):>8}  FAIL")
        for label, _, x0, y0, x1, y1 in places[:5]:
            print(f"    {rule} in {'the ' if label == 'whole die' else 'window '}{label} at ({x0:.4f} {y0:.4f}) ({x1:.4f} {y1:.4f})")
    if failures:
        print(f"drc_cover: FAIL {len(failures)} markers in rules that sign-off does not take as stock")
        return 1
    if args.windows:
        print("drc_cover: pass on the windows named; a run on named windows covers nothing")
        return 0
    covered_now = covered | set(left)
    if len(covered_now) != len(everything):
        print(f"drc_cover: FAIL {len(everything) - len(covered_now)} windows neither drawn nor run")
        return 1
    print(f"drc_cover: pass; every one of the {len(everything)} windows checked, {len(covered)} by sign-off "
          f"and {len(left)} here")
    return 0


if __name__ == "__main__":
    sys.exit(main())
