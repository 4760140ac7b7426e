# Early copy of a slice view, each output's clock arcs at its earliest arrival
# Usage: early_view.py VIEW.lib MIN.txt MAX.txt EARLY.lib
import re
import sys

view, min_report, max_report, early = sys.argv[1:5]


def arrivals(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\S+) \(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(3))
    if not found:
        raise SystemExit(f"early_view: no output arrival in {path}")
    return found


earliest = arrivals(min_report)
latest = arrivals(max_report)
missing = sorted(set(earliest) ^ set(latest))
if missing:
    raise SystemExit(f"early_view: outputs timed in one report alone: {' '.join(missing[:5])}")

text = open(view).read()
name = re.search(r"library \((\w+)\)", text).group(1)
text = text.replace(f"library ({name})", f"library ({name}_early)", 1)

lines = text.split("\n")
pin = None
in_clock_arc = False
table = None
moved = set()
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("(.+)"\) \{', line)
    if match:
        pin = match.group(1)
        continue
    if re.match(r"\s*timing\(\) \{", line):
        in_clock_arc = False
        continue
    if re.match(r"\s*timing_type : (rising|falling)_edge;", line):
        in_clock_arc = True
        continue
    match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
    if match:
        table = match.group(1)
        continue
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if match and in_clock_arc and table in ("cell_rise", "cell_fall") and pin in earliest:
        shift = earliest[pin] - latest[pin]
        values = [max(0.0, float(value) + shift) for value in match.group(2).split(",")]
        lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        moved.add(pin)

with open(early, "w") as out:
    out.write("\n".join(lines))
shifts = sorted(earliest[pin] - latest[pin] for pin in moved)
print(f"early_view: {len(moved)} outputs moved, by {shifts[0]:.1f} to {shifts[-1]:.1f} ps")
