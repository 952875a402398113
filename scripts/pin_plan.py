#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_plan.py : frozen pin plan of a level from its floorplan DEF
# ----------------------------------------------------------------------------
# Usage: scripts/pin_plan.py FLOORPLAN.def RUN [PORT..] > flow/BLOCK/pins.tcl
# Ports named after RUN, with their bits, are left to another settings file.

import re
import sys

PIN = re.compile(
    r"-\s+(\S+)\s+\+\s+NET\s+\S+(?:\s+\+\s+(?!PORT)\S+(?:\s+\S+)?)*\s+\+\s+PORT\s+"
    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
    r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;")


def main(def_path, run, left_out):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    lines = []
    for entry in pins.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        match = PIN.match("- " + entry.strip())
        if not match:
            sys.exit(f"pin_plan: cannot read pin entry: {entry.split()[0]}")
        name, layer, x0, y0, x1, y1, x, y = match.groups()
        if name.split("[")[0] in left_out:
            continue
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        center_x = (x + (x0 + x1) / 2) / units
        center_y = (y + (y0 + y1) / 2) / units
        width = (x1 - x0) / units
        height = (y1 - y0) / units
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{center_x:.3f} {center_y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")
    if not lines:
        sys.exit("pin_plan: no signal pins found")
    print("# " + "-" * 76)
    print(f"# pins.tcl : frozen pin plan, written by scripts/pin_plan.py")
    print("# " + "-" * 76)
    print(f"# Generated from the floorplan of run {run}; regenerate rather than edit.")
    if left_out:
        print(f"# Placed elsewhere: {', '.join(sorted(left_out))}.")
    print()
    print("\n".join(sorted(lines, key=lambda line: line.split()[2])))


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "usage: pin_plan.py FLOORPLAN.def RUN [PORT..]")
    main(sys.argv[1], sys.argv[2], set(sys.argv[3:]))
