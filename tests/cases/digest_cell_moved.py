#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# digest_cell_moved.py : copy of a DEF with one cell moved
# ----------------------------------------------------------------------------
# Usage: tests/cases/digest_cell_moved.py IN_DEF OUT_DEF [--cell NAME]
# Moves one placed cell one site to the right, by default the first cell of
# the design (not fill, tap or macro). Exits 1 when no cell can be moved.

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL|rob_bank|fakeram)")
STEP = re.compile(r"^ROW\s.*\bSTEP\s+(\d+)\s+\d+", re.M)
ENTRY = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell")
    args = parser.parse_args()

    try:
        text = open(args.source, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"digest_cell_moved: cannot read {args.source} ({error})")
        return 1
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    step = STEP.search(text)
    if start < 0 or end < 0 or not step:
        print(f"digest_cell_moved: {args.source} has no rows or no COMPONENTS section")
        return 1

    for match in ENTRY.finditer(text, start, end):
        name, master = match.group(2), match.group(3)
        if (args.cell and name == args.cell) or (not args.cell and not PHYSICAL.match(master)):
            break
    else:
        print(f"digest_cell_moved: no placed cell {args.cell or 'of the design'} in {args.source}")
        return 1

    x = int(match.group(4))
    moved = x + int(step.group(1))
    with open(args.target, "w", encoding="utf-8") as out:
        out.write(text[:match.start(4)])
        out.write(str(moved))
        out.write(text[match.end(4):])
    y = match.group(5).split()[0]
    print(f"digest_cell_moved: {name} ({master}) moved from ({x} {y}) to ({moved} {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
