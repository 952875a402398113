#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py : spare cell groups of a layout, table and map
# ----------------------------------------------------------------------------
"""Usage: scripts/spare_map.py DEF PNG [--width PIXELS] [--reach UM] [--used]

Reads the components of a final DEF, finds the spare groups (cells named
spare_N_*), prints their count, content and positions, the distance from
each cell of the design to its nearest group, and draws them over the die.
Fails when no group is found, when a group lacks a cell of the plan, or
when a cell of the design lies further than --reach from every group.
With --used, the nets of the DEF tell which spares an ECO has taken.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow/rob_top"))
from congestion import write_png  # noqa: E402

GROUP = Counter({"tie": 1, "nand2": 2, "nor2": 2, "inv": 2, "aoi22": 1, "oai22": 1, "buf": 1, "flop": 1})
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Input and output pins of each spare
PINS = {
    "tie":   ((), ("L",)),
    "nand2": (("A", "B"), ("Y",)),
    "nor2":  (("A", "B"), ("Y",)),
    "inv":   (("A",), ("Y",)),
    "aoi22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "oai22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "buf":   (("A",), ("Y",)),
    "flop":  (("CLK", "D"), ("QN",)),
}


def fail(text):
    print(f"FAIL  spare_map  {text}")
    sys.exit(1)


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA(.*?);", text, re.S).group(1).replace("(", " ").replace(")", " ").split()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = []
    for entry in section.split(";")[1:]:
        match = COMPONENT.match(entry)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, cells


def read_nets(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section, so the spares in use cannot be told")
    joins = {}
    members = defaultdict(set)
    for statement in text[start:end].split(";")[1:]:
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        for inst, pin in CONNECTION.findall(head):
            inst = inst.replace("\\", "")
            joins[(inst, pin)] = net
            members[net].add(inst)
    return joins, members


def spare_use(spares, joins, members):
    used = defaultdict(list)
    left = defaultdict(list)
    untied = []
    for index in sorted(spares):
        tie_net = f"spare_{index}_tie_lo"
        if tie_net not in members:
            untied.append(index)
        own = {name for name, _, _ in spares[index]}
        for name, kind, master in sorted(spares[index]):
            inputs, outputs = PINS[kind]
            pins = {pin: joins.get((name, pin)) for pin in inputs + outputs}
            # The tie cell is taken when its output leaves the tie net or
            # when the tie net reaches a cell outside its group.
            if outputs == ("L",):
                taken = pins["L"] != tie_net or bool(members.get(tie_net, set()) - own)
            else:
                taken = any(pins[pin] != tie_net for pin in inputs) or any(pins[pin] for pin in outputs)
            (used if taken else left)[index].append((name, master, pins))
    return used, left, untied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--reach", type=float, default=22.0)
    parser.add_argument("--used", action="store_true")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    die, cells = read_def(text)
    if args.used:
        joins, members = read_nets(text, args.def_file)
    xs, ys = die[0::2], die[1::2]
    die_w, die_h = max(xs), max(ys)

    groups = defaultdict(list)
    spares = defaultdict(list)
    design = []
    macros = []
    for name, master, x, y in cells:
        spare = re.match(r"spare_(\d+)_([a-z0-9]+?)(?:_\d+)?$", name)
        if spare:
            groups[int(spare.group(1))].append((spare.group(2), master, x, y))
            spares[int(spare.group(1))].append((name, spare.group(2), master))
        elif master.startswith(("rob_bank", "fakeram")):
            macros.append((name, master, x, y))
        elif not PHYSICAL.match(master):
            design.append((x, y))
    if not groups:
        fail(f"no spare group in {args.def_file}")

    # ---- Groups ------------------------------------------------------------
    centres = []
    faults = 0
    for index in sorted(groups):
        content = Counter(kind for kind, _, _, _ in groups[index])
        if content != GROUP:
            print(f"  group {index}: {dict(content)}, planned {dict(GROUP)}")
            faults += 1
        masters = {master for _, master, _, _ in groups[index]}
        if any(not master.endswith("_ASAP7_75t_L") for master in masters):
            print(f"  group {index} holds a cell that is not LVT")
            faults += 1
        x = sum(cell[2] for cell in groups[index]) / len(groups[index])
        y = sum(cell[3] for cell in groups[index]) / len(groups[index])
        centres.append((x, y))
    print(f"{len(groups)} spare groups of {sum(GROUP.values())} cells, "
          f"{sum(len(cells) for cells in groups.values())} spare cells, {len(design)} cells of the design")
    print(f"{'group':>5}  {'x (um)':>8}  {'y (um)':>8}")
    for index, (x, y) in zip(sorted(groups), centres):
        print(f"{index:>5}  {x:8.1f}  {y:8.1f}")

    # ---- Reach -------------------------------------------------------------
    # Nearest group by a coarse grid of the centres
    bin_um = 30.0
    grid = defaultdict(list)
    for x, y in centres:
        grid[(int(x // bin_um), int(y // bin_um))].append((x, y))
    distances = []
    for x, y in design:
        column, line = int(x // bin_um), int(y // bin_um)
        best = math.inf
        for ring in range(0, 20):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for gx, gy in grid.get((column + dx, line + dy), []):
                        best = min(best, math.hypot(gx - x, gy - y))
            if best <= ring * bin_um:
                break
        distances.append(best)
    distances.sort()
    worst = distances[-1]
    p99 = distances[int(0.99 * (len(distances) - 1))]
    far = sum(1 for distance in distances if distance > args.reach)
    print(f"distance to the nearest group: median {distances[len(distances) // 2]:.1f} um, "
          f"99% within {p99:.1f} um, worst {worst:.1f} um, {far} cells beyond {args.reach:.0f} um")

    # ---- Map ---------------------------------------------------------------
    scale = args.width / die_w
    height = round(die_h * scale)
    pixels = [[(255, 255, 255)] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for line in range(max(0, height - round(y1 * scale)), min(height, height - round(y0 * scale))):
            for column in range(max(0, round(x0 * scale)), min(args.width, round(x1 * scale))):
                pixels[line][column] = rgb

    # The die, the design's cells and the macros' origins
    for line in range(height):
        for column in range(args.width):
            x, y = column / scale, (height - line) / scale
            inside = sum(1 for i in range(len(xs)) if
                         (ys[i] > y) != (ys[(i + 1) % len(xs)] > y) and
                         x < xs[i] + (y - ys[i]) * (xs[(i + 1) % len(xs)] - xs[i]) / (ys[(i + 1) % len(xs)] - ys[i])) % 2
            if inside:
                pixels[line][column] = (225, 225, 225)
    for x, y in design:
        fill(x, y, x + 1.0, y + 1.0, (160, 160, 160))
    for name, master, x, y in macros:
        fill(x, y, x + 3.0, y + 3.0, (40, 40, 40))
    for x, y in centres:
        fill(x - 2.5, y - 2.5, x + 2.5, y + 2.5, (200, 0, 0))
    write_png(args.png, args.width, height, pixels)
    print(f"map: {args.png}")

    # ---- Spares in use -----------------------------------------------------
    untied = []
    if args.used:
        used, left, untied = spare_use(spares, joins, members)
        print("\nspares used")
        print(f"{'group':>5}  {'cell':<18}  {'master':<22}  pins")
        if not used:
            print(f"{'-':>5}")
        for index in sorted(used):
            for name, master, pins in used[index]:
                joined = "  ".join(f"{pin}={net or 'open'}" for pin, net in pins.items())
                print(f"{index:>5}  {name:<18}  {master:<22}  {joined}")
        print("\nspares left")
        print(f"{'group':>5}  cells")
        for index in sorted(groups):
            print(f"{index:>5}  {' '.join(name.split('_', 2)[2] for name, _, _ in left[index]) or '-'}")
        totals = defaultdict(Counter)
        for state, table in (("used", used), ("left", left)):
            for entries in table.values():
                for _, master, _ in entries:
                    totals[master][state] += 1
        print(f"\n{'master':<22}  {'used':>5}  {'left':>5}  {'total':>5}")
        for master in sorted(totals):
            count = totals[master]
            print(f"{master:<22}  {count['used']:>5}  {count['left']:>5}  {count['used'] + count['left']:>5}")
        spares_used = sum(len(entries) for entries in used.values())
        spares_left = sum(len(entries) for entries in left.values())
        print(f"{'all':<22}  {spares_used:>5}  {spares_left:>5}  {spares_used + spares_left:>5}")

    if faults:
        fail(f"{faults} groups differ from the plan")
    if untied:
        fail(f"no tie net in groups {', '.join(str(index) for index in untied)}, so their spares cannot be told used")
    if far:
        fail(f"{far} cells lie more than {args.reach:.0f} um from every spare group (worst {worst:.1f} um)")
    usage = f", {spares_used} spares used and {spares_left} left" if args.used else ""
    print(f"PASS  spare_map  {len(groups)} groups, every cell within {worst:.1f} um of one{usage}")


if __name__ == "__main__":
    main()
