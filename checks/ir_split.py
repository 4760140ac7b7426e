#!/usr/bin/env python3
"""Static IR drop of slice and top added per rail, against the split of the 3% budget."""

import argparse
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 0.63
TOTAL_PCT = 3.0
SHARE_PCT = {"rre_slice": 1.0, "rre_top": 2.0}


class SplitError(Exception):
    pass


def rail_drops(level, path):
    """Drop in percent of the supply for each rail, from the ir check of a sign-off report."""
    if not path.is_file():
        raise SplitError(f"missing {path}, the report of the {level} sign-off run")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SplitError(f"{path} is not JSON: {error}") from None
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise SplitError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise SplitError(f"{path} has no figure ir_drop_pct")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = re.match(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or match is None:
            raise SplitError(f"{path}: no drop measured on {rail}: {item.get('text', '')}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise SplitError(f"{path} gives no drop for any rail")

    # The figure is the worst rail, so a mismatch means the report was misread.
    if abs(max(drops.values()) - figure) > 1e-3 * max(figure, 1e-3):
        raise SplitError(f"{path}: worst rail {max(drops.values())}% differs from ir_drop_pct {figure}%")
    if report.get("verdict") == "PARTIAL":
        print(f"ir_split: note: {path} is from a partial run")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="a report in place of build/signoff/LEVEL/report.json")
    arguments = parser.parse_args()
    given = dict(entry.split("=", 1) for entry in arguments.report)
    drops = {level: rail_drops(level, Path(given.get(level, f"build/signoff/{level}/report.json")))
             for level in SHARE_PCT}

    rails = set(drops["rre_slice"]) | set(drops["rre_top"])
    failed = []
    print(f"{'rail':<8} {'slice':>8} {'top':>8} {'sum':>8} {'mV':>7}")
    for rail in sorted(rails):
        missing = [level for level in SHARE_PCT if rail not in drops[level]]
        if missing:
            failed.append(f"{rail} has no drop in the {' or '.join(missing)} report")
            continue
        slice_pct, top_pct = drops["rre_slice"][rail], drops["rre_top"][rail]
        total = slice_pct + top_pct
        print(f"{rail:<8} {slice_pct:>7.3f}% {top_pct:>7.3f}% {total:>7.3f}% {total * SUPPLY_V * 10:>7.2f}")
        for level, value in (("rre_slice", slice_pct), ("rre_top", top_pct)):
            if value > SHARE_PCT[level]:
                failed.append(f"{rail} drops {value:.3f}% in {level}, over its share of {SHARE_PCT[level]:g}%")
        if total > TOTAL_PCT:
            failed.append(f"{rail} drops {total:.3f}% in all, over {TOTAL_PCT:g}% of {SUPPLY_V} V")
    if failed:
        raise SplitError("; ".join(failed))
    print(f"ir_split: every rail within its shares and {TOTAL_PCT:g}% in all: PASS")


if __name__ == "__main__":
    try:
        main()
    except (SplitError, OSError, ValueError) as error:
        print(f"ir_split: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
