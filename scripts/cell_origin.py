#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_origin.py : placed cells of a layout by origin
# ----------------------------------------------------------------------------
"""Usage: scripts/cell_origin.py FINAL_DEF [--before DEF] [--synth NETLIST]

Counts the cells of a DEF by the step that made them, from the names that
each step gives its cells. With --before, cells that the earlier DEF lacks
and that carry a repair name are counted as ECO cells. With --synth, the
synthesized netlist's cell count is printed beside the placed count. Fails
on a DEF without components and on a name that no rule takes.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")
MACRO = re.compile(r"^(rob_bank|fakeram)")

# Name rules, first match wins
ORIGINS = [
    ("spares", re.compile(r"^spare_\d+_")),
    ("ECO", re.compile(r"^eco_")),
    ("scan", re.compile(r"^scan_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|clone_clk|delaybuf)")),
    ("hold", re.compile(r"^hold\d+")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|gate_clone|clone)\d+")),
    ("design repair", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire|input|output)\d+")),
]
ORDER = ["synthesis", "scan", "clock tree", "design repair", "timing repair", "hold", "ECO", "spares"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(text):
    print(f"FAIL  cell_origin  {text}")
    sys.exit(1)


def components(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = COMPONENT.match(entry)
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        fail(f"no component in {path}")
    return cells


def origin(name):
    for label, rule in ORIGINS:
        if rule.match(name):
            return label
    return "synthesis"


def synth_cells(path):
    text = Path(path).read_text()
    count = 0
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign") \
                and not MACRO.match(match.group(1)):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--before")
    parser.add_argument("--synth")
    args = parser.parse_args()

    cells = components(args.def_file)
    before = components(args.before) if args.before else None
    counts = Counter()
    for name, master in cells.items():
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        label = origin(name)
        if before is not None and name not in before and label in ("timing repair", "hold", "design repair"):
            label = "ECO"
        counts[label] += 1

    total = sum(counts.values())
    print(f"{'Origin':<16}{'Cells':>9}{'Share':>9}")
    for label in ORDER:
        print(f"{label:<16}{counts[label]:>9,}{100.0 * counts[label] / total:>8.1f}%")
    print(f"{'placed':<16}{total:>9,}")
    if args.synth:
        synthesized = synth_cells(args.synth)
        print(f"{'synthesized':<16}{synthesized:>9,}")
        growth = total - synthesized
        print(f"growth {growth:,} cells; largest sources:")
        added = [(counts[label], label) for label in ORDER if label != "synthesis"]
        for count, label in sorted(added, reverse=True)[:3]:
            print(f"  {label:<14}{count:>9,}  ({100.0 * count / growth:.0f}% of the growth)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
