# The flow's KLayout deck over a level's whole GDS, judged by the rules that
# the level's sign-off drc found only as stock markers, run as:
# $PYTHON_EXE checks/drc_die.py LEVEL.gds DECK.lyrdb SIGNOFF_RUN
#
# Sign-off's drc checks a draw of the die's windows. This check stands in for
# the windows that no draw reached: the deck ran over the whole die, every
# window included. A marker passes only in a rule that the level's own
# sign-off run listed among the markers that stock blocks make too, and
# which it does not judge; a marker of any other rule fails, with its place
# and window.
import argparse
import hashlib
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

from drc_windows import Die, WindowError

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class DieError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, gds):
    """The stock rules of a passed sign-off drc on this same GDS."""
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise DieError(f"cannot read {folder / 'report.json'}: {error}") from None
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise DieError(f"{folder} holds no drc check")
    if drc.get("status") != "pass":
        raise DieError(f"{folder}: sign-off's drc is {drc.get('status')}, not pass")
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations != 0:
        raise DieError(f"{folder}: sign-off's drc counts {violations} violations")
    stock = drc.get("figures", {}).get("drc_stock_markers", {}).get("value")
    if not isinstance(stock, int):
        raise DieError(f"{folder}: sign-off's drc gives no count of stock markers")
    digests = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(digests) != 1:
        raise DieError(f"{folder}: sign-off read {len(digests)} GDS files, not one")
    if digests[0] != sha256(gds):
        raise DieError(f"{gds} is not the GDS that {folder} judged")

    # Every marker that sign-off lists lies in a stock rule, since it counted no violation.
    listing = folder / "drc" / "violations.txt"
    try:
        lines = listing.read_text().splitlines()
    except OSError as error:
        raise DieError(f"cannot read {listing}: {error}") from None
    rules = Counter()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or not all(NUMBER.fullmatch(field) for field in fields[1:]):
            raise DieError(f"{listing}:{number}: unparsed line: {line!r}")
        rules[fields[0]] += 1
    if sum(rules.values()) != stock:
        raise DieError(f"{listing} lists {sum(rules.values())} markers, sign-off counted {stock}")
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
        raise DieError(f"a rule without a readable name: {name!r}, {description!r}")
    return name


def markers(path):
    """(rule, cell, box in um) of each marker in a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DieError(f"cannot read {path}: {error}") from None
    top = root.findtext("top-cell")
    categories = {entry.findtext("name"): rule_name(entry.findtext("name"), entry.findtext("description"))
                  for entry in root.iterfind("categories/category")}
    if not categories:
        raise DieError(f"{path} has no rule: the deck did not run to its end")
    found = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "")[1:-1]
        if category not in categories:
            raise DieError(f"{path}: a marker of an unknown rule {category!r}")
        rule = categories[category]
        values = [value.text or "" for value in item.iterfind("values/value")]
        numbers = [float(number) for value in values for number in NUMBER.findall(value.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise DieError(f"{path}: a marker of {rule} without a readable place: {values!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, item.findtext("cell"), (min(xs), min(ys), max(xs), max(ys))))
    return top, categories, found


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck over the whole die, against sign-off's stock rules")
    parser.add_argument("gds", help="the level's GDS, as sign-off read it")
    parser.add_argument("lyrdb", help="the deck's report over that GDS")
    parser.add_argument("signoff", help="the level's sign-off run folder")
    args = parser.parse_args()

    try:
        die = Die(args.gds)
        top, stock = signoff_run(Path(args.signoff), args.gds)
        if top != die.name:
            raise DieError(f"{args.signoff} judged {top}, the GDS's top cell is {die.name}")
        deck_top, categories, found = markers(args.lyrdb)
        if deck_top != die.name:
            raise DieError(f"{args.lyrdb} is of {deck_top}, not of {die.name}")
    except (DieError, WindowError) as error:
        print(f"drc_die: FAIL {error}")
        return 2

    print(f"drc_die: {die.name}, die {die.box.width():.3f} x {die.box.height():.3f} um, "
          f"{die.columns} x {die.rows} windows, every one in the deck's run")
    print(f"drc_die: the deck ran {len(categories)} rules; sign-off's stock rules on this level: "
          f"{', '.join(sorted(stock))}")
    counts = Counter(rule for rule, _, _ in found)
    # Markers in the top cell first, since their place is the die's
    bad = sorted((marker for marker in found if marker[0] not in stock), key=lambda marker: marker[1] != die.name)
    for rule in sorted(counts):
        kind = "stock, not judged" if rule in stock else "FAIL"
        print(f"  {rule:<20} {counts[rule]:>8}  {kind}")
    print(f"drc_die: {len(found)} markers, {len(found) - len(bad)} in stock rules, {len(bad)} in others")

    def window(x, y):
        column = min(max(int((x - die.box.left) // die.width), 0), die.columns - 1)
        row = min(max(int((y - die.box.bottom) // die.height), 0), die.rows - 1)
        return die.label(column, row)

    if bad:
        # Up to five places of each failing rule
        for rule in sorted({marker[0] for marker in bad}):
            places = [marker for marker in bad if marker[0] == rule]
            for _, cell, (x0, y0, x1, y1) in places[:5]:
                # A marker inside a cell of the hierarchy has that cell's own coordinates.
                where = f"window {window((x0 + x1) / 2, (y0 + y1) / 2)}" if cell == die.name else "in the cell's frame"
                print(f"  {rule} in {cell} at ({x0:.4f} {y0:.4f}) ({x1:.4f} {y1:.4f}), {where}")
            if len(places) > 5:
                print(f"  {rule}: and {len(places) - 5} more")
        print(f"drc_die: FAIL {len(bad)} markers in rules that sign-off does not take as stock")
        return 1
    print("drc_die: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
