#!/usr/bin/env python3
"""SLVT share of the standard cells at each level and over the die."""

import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
LEVELS = ["rre_slice", "rre_top"]
BLOCK = "rre_slice"
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CountError(Exception):
    pass


def latest_database(level):
    stages = []
    for path in Path("build", level).glob("*.odb"):
        match = re.fullmatch(r"(\d+)_\w+\.odb", path.name)
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        raise CountError(f"no stage database under build/{level}")
    return max(stages)[1]


def write_netlist(database, netlist):
    if not database.is_file():
        raise CountError(f"missing {database}")
    if shutil.which("openroad") is None:
        raise CountError("openroad not found")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    log = netlist.with_suffix(".log")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        raise CountError(f"openroad ran past 600 s on {database}") from None
    if result.returncode != 0 or not netlist.is_file():
        raise CountError(f"openroad could not write the netlist of {database}, see {log}")


def masters(netlist):
    if not netlist.is_file():
        raise CountError(f"missing {netlist}")
    found = Counter(master for master, _ in INSTANCE.findall(netlist.read_text()) if master != "module")
    if not found:
        raise CountError(f"no instance found in {netlist}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a written netlist in place of the level's latest database")
    parser.add_argument("--work", default="build/checks/slvt")
    arguments = parser.parse_args()
    given = dict(entry.split("=", 1) for entry in arguments.netlist)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # cells by master at each level
    counts = {}
    for level in LEVELS:
        if level in given:
            netlist = Path(given[level])
            print(f"slvt_share: {level} from the netlist {netlist}")
        else:
            database = latest_database(level)
            netlist = work / f"{level}.v"
            print(f"slvt_share: {level} from {database}")
            write_netlist(database, netlist)
        counts[level] = masters(netlist)

    # shares, and the die with every copy of the block
    rows = []
    for level in LEVELS:
        cells = sum(count for master, count in counts[level].items()
                    if STANDARD_CELL.fullmatch(master) and not PHYSICAL_ONLY.match(master))
        slvt = sum(count for master, count in counts[level].items()
                   if master.endswith("_SL") and not PHYSICAL_ONLY.match(master))
        if cells == 0:
            raise CountError(f"{level} has no standard cell")
        rows.append((level, cells, slvt))
    copies = counts["rre_top"].get(BLOCK, 0)
    if copies == 0:
        raise CountError(f"rre_top holds no {BLOCK}")
    slice_cells, slice_slvt = rows[0][1], rows[0][2]
    rows.append((f"die ({copies} slices)", copies * slice_cells + rows[1][1], copies * slice_slvt + rows[1][2]))

    failed = []
    print(f"{'level':<16} {'cells':>7} {'SLVT':>7} {'share':>7}")
    for name, cells, slvt in rows:
        share = 100.0 * slvt / cells
        print(f"{name:<16} {cells:>7} {slvt:>7} {share:>6.1f}%")
        if share > LIMIT_PCT:
            failed.append(f"{name} {share:.1f}%")
    if failed:
        raise CountError(f"SLVT share above {LIMIT_PCT:g}%: {', '.join(failed)}")
    print(f"slvt_share: every level and the die within {LIMIT_PCT:g}%: PASS")


if __name__ == "__main__":
    try:
        main()
    except (CountError, OSError, ValueError) as error:
        print(f"slvt_share: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
