#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datasheet.py : figure tables of the integration notes
# ----------------------------------------------------------------------------
# Usage: scripts/datasheet.py [--run RUN --commit COMMIT] [--build DIR] [--check] DOC
# Rewrites each table between ".. datasheet NAME" and ".. end datasheet NAME"
# in DOC from the final layout, the hand-off views and the last sign-off runs
# of both levels under build/, those of release 1.1 unless --top and --bank
# name others. With --check, DOC is left alone and the exit
# code is 1 if any table would change. The run and commit default to those
# that DOC names.

import argparse
import importlib.machinery
import importlib.util
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_SIGNOFF = BANK_SIGNOFF = TOP_DEF = ABSTRACT = None
BUMP_PAD_UM = 16.0
CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Missing(f"no {path}")
    return path


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figures(folder):
    report = json.loads(need(folder / "report.json").read_text())
    if report.get("verdict") not in (None, "PASS") and "figures" not in report:
        raise Missing(f"{folder}/report.json holds no figures")
    return report["figures"]


def figure(values, name, folder):
    if name not in values:
        raise Missing(f"{folder}/report.json has no figure {name}")
    return values[name]


# ============================================================================
# Outline and pins
# ============================================================================

def def_outline(text):
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not area:
        raise Missing("final DEF has no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    return units, points


def l_shape(points):
    """Width, height, notch width and notch height of an L cut at the lower left."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        raise Missing(f"outline {points} is not an L with its notch at the lower left")
    if (0, 0) in points or (xs[1], ys[1]) not in points:
        raise Missing(f"outline {points} does not cut its lower left corner")
    return xs[2], ys[2], xs[1], ys[1]


def port_group(name):
    base = name.split("[")[0]
    for prefix in ("link0", "link1", "link2", "link3", "host_issue", "host_line", "ahb"):
        if base.startswith(prefix + "_"):
            return prefix + "_*"
    return base


def def_pins(text, units):
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Missing("final DEF has no PINS section")
    pins = []
    for block in section.group(2).split(";"):
        if not block.strip():
            continue
        name = re.search(r"-\s+(\S+)", block)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not (name and layer and place):
            raise Missing(f"unparsed pin in the final DEF: {block.strip()[:60]}")
        pins.append((name.group(1).replace("\\", ""), layer.group(1),
                     int(place.group(1)) / units, int(place.group(2)) / units))
    if len(pins) != int(section.group(1)):
        raise Missing(f"final DEF lists {section.group(1)} pins and holds {len(pins)}")
    return pins


def pin_edge(x, y, outline):
    width, height, notch_w, notch_h = outline
    close = lambda a, b: abs(a - b) < 0.5
    if close(y, height):
        return "top", x
    if close(x, width):
        return "right", y
    if close(y, 0):
        return "bottom", x
    if close(x, 0):
        return "left", y
    if close(y, notch_h) and x <= notch_w + 0.5:
        return "notch top", x
    if close(x, notch_w) and y <= notch_h + 0.5:
        return "notch right", y
    raise Missing(f"pin at {x}, {y} lies on no edge of the outline")


EDGE_ORDER = ("top", "right", "bottom", "notch top", "notch right", "left")


def outline_table(outline):
    width, height, notch_w, notch_h = outline
    area = width * height - notch_w * notch_h
    rows = [
        ["rectangle", f"{width:.3f}", f"{height:.3f}", f"{width * height:,.0f}"],
        ["notch at the lower left", f"{notch_w:.3f}", f"{notch_h:.3f}", f"{notch_w * notch_h:,.0f}"],
        ["block (L)", "", "", f"{area:,.0f}"],
    ]
    text = table(["Part", "Width (um)", "Height (um)", "Area (um2)"], rows)
    share = 100 * notch_w * notch_h / (width * height)
    return text + f"\n\nThe notch takes {share:.1f}% of the rectangle."


def pin_table(pins, outline):
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        edge, along = pin_edge(x, y, outline)
        groups[(edge, layer, port_group(name))].append(along)
    rows = []
    for (edge, layer, group), places in sorted(groups.items(),
                                                 key=lambda item: (EDGE_ORDER.index(item[0][0]), min(item[1]))):
        axis = "x" if edge in ("top", "bottom", "notch top") else "y"
        rows.append([edge, layer, f"``{group}``", len(places), f"{axis} {min(places):.1f} to {max(places):.1f}"])
    return table(["Edge", "Layer", "Ports", "Pins", "Span (um)"], rows) + f"\n\n{len(pins)} pins in all."


# ============================================================================
# Power
# ============================================================================

def supply_pins(path):
    pins = {}
    text = need(path).read_text()
    for net in ("VDD", "VSS"):
        body = re.search(r"^\s*PIN\s+%s\b(.*?)^\s*END\s+%s\b" % (net, net), text, re.S | re.M)
        if not body:
            raise Missing(f"{path} has no pin {net}")
        layers = set(re.findall(r"LAYER\s+(\S+)", body.group(1)))
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body.group(1))]
        if layers != {"M9"} or not rects:
            raise Missing(f"{path}: pin {net} is on {sorted(layers)}, not M9 alone")
        pins[net] = rects
    return pins


def supply_table(pins):
    rows = []
    for net, rects in pins.items():
        widths = sorted({round(right - left, 3) for left, _, right, _ in rects})
        lefts = sorted(left for left, _, _, _ in rects)
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        spans = sorted({(bottom, top) for _, bottom, _, top in rects})
        span = f"{min(s[0] for s in spans):.1f} to {max(s[1] for s in spans):.1f}"
        rows.append([net, "M9", len(rects), "/".join(f"{w:.3f}" for w in widths),
                     "/".join(f"{p:.2f}" for p in pitches), span])
    return table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "y span (um)"], rows)


def bumps(config, outline):
    """Bump sites of the floorplan by net, each with its sign-off source points."""
    script = (f"source {ROOT / 'flow/rob_top/bumps.tcl'}\n"
              f"puts [bump_sites {' '.join(f'{value:.3f}' for value in outline)}]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    sites = re.findall(r"\{(VDD|VSS) (\S+) (\S+)\}", result.stdout)
    if result.returncode or not sites:
        raise Missing(f"bump sites not read from bumps.tcl: {result.stderr.strip()[:80]}")
    text = need(config).read_text()
    found = {"VDD": [], "VSS": []}
    for net in found:
        body = re.search(r"^sources\.%s = \[\n(.*?)^\]" % net, text, re.S | re.M)
        if not body:
            raise Missing(f"{config} has no sources.{net}")
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', body.group(1))]
        half = BUMP_PAD_UM / 2
        mine = [(float(x), float(y)) for name, x, y in sites if name == net]
        for x, y in mine:
            count = sum(1 for px, py in points if abs(px - x) <= half and abs(py - y) <= half)
            if not count:
                raise Missing(f"no {net} source of sign-off under the bump at {x}, {y}")
            found[net].append((x, y, count))
        if sum(count for _, _, count in found[net]) != len(points):
            raise Missing(f"{net} sources of sign-off lie outside the bumps of the floorplan")
    return found


def lines_of(values):
    """Values that lie within a pad of each other, as one mean each."""
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] < BUMP_PAD_UM:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [(sum(group) / len(group), group) for group in groups]


def bump_table(found):
    sites = [(x, y, net) for net, places in found.items() for x, y, _ in places]
    columns = lines_of(x for x, _, _ in sites)
    rows = lines_of(y for _, y, _ in sites)
    place = lambda value, lines: next(index for index, (_, group) in enumerate(lines) if value in group)
    grid = {(place(x, columns), place(y, rows)): net for x, y, net in sites}
    header = ["Row y (um)"] + [f"{x:.1f}" for x, _ in columns]
    lines = [[f"{y:.1f}"] + [grid.get((column, row), "") for column in range(len(columns))]
             for row, (y, _) in reversed(list(enumerate(rows)))]
    counts = ", ".join(f"{len(sites)} {net}" for net, sites in found.items())
    points = sorted({count for sites in found.values() for _, _, count in sites})
    return (table(header, lines) +
            f"\n\n{sum(len(s) for s in found.values())} bumps ({counts}) by pad centre in um. "
            f"Sign-off feeds each at {'/'.join(map(str, points))} points on the M9 straps of its net "
            f"under the {BUMP_PAD_UM:g} um pad.")


def ir_instances_module():
    path = ROOT / "scripts/ir_instances"
    loader = importlib.machinery.SourceFileLoader("ir_instances", str(path))
    spec = importlib.util.spec_from_loader("ir_instances", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def drop_table():
    ir = ir_instances_module()
    top_supply = ir.ir_figures(TOP_SIGNOFF)[1]
    bank_drop = ir.ir_figures(BANK_SIGNOFF)[0]
    nets = ir.voltages(TOP_SIGNOFF)
    boxes = ir.outlines(ir.def_text(TOP_SIGNOFF), ir.def_text(BANK_SIGNOFF))
    if len(boxes) != 4:
        raise Missing(f"{len(boxes)} partition instances in the top's layout, not 4")
    rows = []
    for name, (left, bottom, right, upper) in sorted(boxes.items()):
        row = [name, f"{left:.1f}, {bottom:.1f}"]
        for net in ("VDD", "VSS"):
            ideal = ir.reference([value[3] for value in nets[net]], top_supply)
            inside = [value[3] for value in nets[net]
                      if value[0] == name or (left <= value[1] <= right and bottom <= value[2] <= upper)]
            if not inside:
                raise Missing(f"no {net} node of the top inside {name}")
            top = max(abs(value - ideal) for value in inside)
            total = ir.PEAK_SCALE * (top + bank_drop)
            row += [f"{1000 * top:.2f}", f"{100 * total / ir.SUPPLY_V:.2f}%"]
        rows.append(row)
    return table(["Instance", "Origin (um)", "VDD top (mV)", "VDD x1.25", "VSS top (mV)", "VSS x1.25"], rows), \
        bank_drop, ir


def power_table(top, bank):
    supply = figure(top, "ir_drop_mv", TOP_SIGNOFF) / figure(top, "ir_drop_pct", TOP_SIGNOFF) / 10
    rows = []
    for level, values, folder in (("rob_top, whole block", top, TOP_SIGNOFF), ("rob_bank, one instance", bank, BANK_SIGNOFF)):
        power = figure(values, "power_mw", folder)
        rows.append([level, f"{power:.1f}", f"{figure(values, 'macro_power_mw', folder):.1f}",
                     f"{figure(values, 'leakage_power_mw', folder):.2f}", f"{power / supply:.0f}",
                     f"{1.25 * power / supply:.0f}", f"{figure(values, 'ir_drop_pct', folder):.2f}%"])
    return supply, table(["Level", "Power (mW)", "Hard macros (mW)", "Leakage (mW)", "Rail current (mA)",
                          "At 1.25 x (mA)", "Own drop"], rows)


# ============================================================================
# Clock
# ============================================================================

def clock_table(top, bank):
    rows = []
    for corner in CORNERS:
        row = [corner]
        for values, folder in ((top, TOP_SIGNOFF), (bank, BANK_SIGNOFF)):
            row.append(f"{1000 * figure(values, f'clock_arrival_clk_func_{corner}_ns', folder):.1f}")
        rows.append(row)
    text = table(["Corner", "rob_top from clk (ps)", "rob_bank from its clk pin (ps)"], rows)
    skew = table(["Figure", "rob_top (ps)", "rob_bank (ps)"], [
        ["skew at the registers", f"{1000 * figure(top, 'clock_skew_ns', TOP_SIGNOFF):.1f}",
         f"{1000 * figure(bank, 'clock_skew_ns', BANK_SIGNOFF):.1f}"],
        ["skew at the port registers", f"{1000 * figure(top, 'port_skew_ns', TOP_SIGNOFF):.1f}",
         f"{1000 * figure(bank, 'port_skew_ns', BANK_SIGNOFF):.1f}"],
        ["clock transition at the registers, TT", f"{figure(top, 'clock_slew_ps', TOP_SIGNOFF):.1f}",
         f"{figure(bank, 'clock_slew_ps', BANK_SIGNOFF):.1f}"],
    ])
    return text, skew


# ============================================================================
# Hand-off model
# ============================================================================

MODEL_CORNERS = ("SS", "TT", "FF")
MODEL_READINGS = (
    "model's tables against flat timing with derates",
    "model's tables against flat timing without derates",
    "model in static timing with derates against flat timing with derates",
)


def model_table(folder):
    rows = []
    for corner in MODEL_CORNERS:
        path = folder / f"model_vs_flat_{corner}.txt"
        text = need(path).read_text()
        worst = re.findall(r"^Worst difference of the (inputs|outputs) without rst_n: (-?[\d.]+) ps at (\S+)$", text, re.M)
        if [side for side, _, _ in worst] != ["inputs", "outputs"] * len(MODEL_READINGS):
            raise Missing(f"{path} does not give the worst input and output difference of each comparison")
        if not re.search(r"^PASS|^Every port arc of the model", text, re.M):
            raise Missing(f"{path} lists faults")
        rows += [[corner, reading, f"{float(worst[2 * index][1]):+.2f} ({worst[2 * index][2]})",
                  f"{float(worst[2 * index + 1][1]):+.2f} ({worst[2 * index + 1][2]})"]
                 for index, reading in enumerate(MODEL_READINGS)]
    return table(["Corner", "Comparison", "Inputs, worst (ps)", "Outputs, worst (ps)"], rows)


def reference_table(path):
    text = need(path).read_text()
    found = re.findall(r"^(func|shift)\s+(SS|TT|FF)\s+([+-][\d.]+)\s+([+-][\d.]+)$", text, re.M)
    if sorted((mode, corner) for mode, corner, _, _ in found) != sorted(
            (mode, corner) for mode in ("func", "shift") for corner in MODEL_CORNERS):
        raise Missing(f"{path} does not give each mode at each corner")
    rows = [[mode, corner, late, early] for mode, corner, late, early in found]
    return table(["Mode", "Corner", "Late (ps)", "Early (ps)"], rows)


# ============================================================================
# Scan chains
# ============================================================================

CHAIN_ROW = re.compile(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+\d+\s+"
                       r"(inverting|not inverting)\s+(\S+) (scan_in\[\d+\])>(scan_out\[\d+\]) \((\d+)\)$")


def chain_table(path):
    """Chains of the top from the scan shift report of its final netlist."""
    rows = []
    verdict = False
    for line in need(path).read_text().splitlines():
        match = CHAIN_ROW.match(line.strip())
        if match:
            chain, port_in, port_out, flops, latches, polarity, bank, bank_in, bank_out, bank_flops = match.groups()
            top_flops = int(flops) - int(bank_flops)
            rows.append([chain, f"``{port_in}``", f"``{port_out}``",
                         f"{bank} ``{bank_in}`` to ``{bank_out}``", bank_flops, latches, top_flops,
                         f"{int(flops):,}", polarity])
        verdict = verdict or line.startswith("PASS  scan_shift")
    if not verdict:
        raise Missing(f"{path} holds no passing scan shift verdict")
    if len(rows) != 16:
        raise Missing(f"{path} lists {len(rows)} chains, 16 expected")
    longest = max(int(row[7].replace(",", "")) for row in rows)
    header = ["Chain", "Input", "Output", "Bank chain", "Bank flops", "Latch", "Top flops", "Length", "Polarity"]
    return table(header, rows), longest


# ============================================================================
# Spare cells
# ============================================================================

SPARE_COUNT = re.compile(r"^(\d+) spare groups of (\d+) cells, (\d+) spare cells, (\d+) cells of the design$")
SPARE_REACH = re.compile(r"^distance to the nearest group: median ([\d.]+) um, 99% within ([\d.]+) um, "
                         r"worst ([\d.]+) um")


def spare_table(folder):
    """Spare groups of each level from the spare map reports."""
    rows = []
    for level, pitch in (("rob_bank", 25), ("rob_top", 30)):
        path = need(folder / f"spares_{level}.txt")
        text = path.read_text().splitlines()
        if not any(line.startswith("PASS  spare_map") for line in text):
            raise Missing(f"{path} holds no passing spare map verdict")
        count = next((SPARE_COUNT.match(line) for line in text if SPARE_COUNT.match(line)), None)
        reach = next((SPARE_REACH.match(line) for line in text if SPARE_REACH.match(line)), None)
        if not count or not reach:
            raise Missing(f"{path} lacks the group count or the distances")
        groups, size, cells, design = count.groups()
        median, p99, worst = reach.groups()
        rows.append([level, f"{pitch} um", groups, f"{int(cells):,}", f"{int(design):,}",
                     f"{100.0 * int(cells) / (int(cells) + int(design)):.1f}%", median, p99, worst])
    header = ["Level", "Pitch", "Groups", "Spare cells", "Design cells", "Spare share",
              "Median (um)", "99% (um)", "Worst (um)"]
    return table(header, rows)


# ============================================================================
# Main
# ============================================================================

def tables(run, commit):
    top_def = need(TOP_DEF).read_text()
    units, points = def_outline(top_def)
    outline = l_shape(points)
    top = figures(TOP_SIGNOFF)
    bank = figures(BANK_SIGNOFF)
    source = f"run {run}, commit ``{commit}``"
    drops, bank_drop, ir = drop_table()
    supply, power = power_table(top, bank)
    arrival, skew = clock_table(top, bank)
    chains, longest = chain_table(SCAN_REPORT)
    spares = spare_table(SCAN_REPORT.parent)
    return {
        "outline": outline_table(outline),
        "pins": pin_table(def_pins(top_def, units), outline),
        "supply-pins": supply_table(supply_pins(ABSTRACT)),
        "bumps": bump_table(bumps(ROOT / "signoff/rob_top.toml", outline)),
        "drop": drops + f"\n\nEach figure adds the partition's own worst drop of {1000 * bank_drop:.2f} mV "
                        f"to the top's drop at the instance, takes {ir.PEAK_SCALE:g} times the sum, "
                        f"and gives it as a share of {ir.SUPPLY_V} V.",
        "power": power + f"\n\nSign-off analyses power and drop at the typical corner, so the currents are at "
                         f"{supply:.2f} V. The hard macros are the partitions and the tag context SRAMs "
                         f"at the top, and the SRAMs in a partition. The own drop is each level's drop "
                         f"at peak from its own supply points.",
        "clock-arrival": arrival,
        "clock-skew": skew,
        "model": model_table(ABSTRACT.parent),
        "reference": reference_table(ABSTRACT.parent / "reference_pins.txt"),
        "scan-chains": chains + f"\n\nThe longest chain takes {longest:,} shift cycles a load, "
                                f"{longest / 100.0:.1f} us at 100 MHz.",
        "spares": spares + "\n\nThe counts are of each level's own layout, so the block holds the top's "
                           "groups and four times the bank's. The distances are from each cell of the design "
                           "to the centre of its nearest group.",
        "source": f"The figures of these notes are from {source}.",
    }


def rewrite(text, generated):
    seen = set()

    def replace(match):
        name = match.group(1)
        if name not in generated:
            raise Missing(f"no table named {name}")
        seen.add(name)
        return f".. datasheet {name}\n\n{generated[name]}\n\n.. end datasheet {name}"

    text = re.sub(r"^\.\. datasheet (\S+)\n.*?^\.\. end datasheet \1$", replace, text, flags=re.S | re.M)
    return text, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("doc")
    parser.add_argument("--run")
    parser.add_argument("--commit")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--top", default="rob_top", help="sign-off run and layout folder of the top")
    parser.add_argument("--bank", default="rob_bank", help="sign-off run of the partition")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    global TOP_SIGNOFF, BANK_SIGNOFF, TOP_DEF, ABSTRACT, SCAN_REPORT
    build = Path(args.build)
    TOP_SIGNOFF = build / "signoff" / args.top
    BANK_SIGNOFF = build / "signoff" / args.bank
    TOP_DEF = build / args.top / "final.def"
    ABSTRACT = build / "handoff/rob_top.lef"
    SCAN_REPORT = build / "checks/scan_shift_rob_top.txt"
    try:
        doc = need(Path(args.doc))
        old = doc.read_text()
        named = re.search(r"are from run (\S+), commit ``(\w+)``", old)
        if not (args.run and args.commit) and not named:
            raise Missing(f"no run given, and {args.doc} names none")
        generated = tables(args.run or named.group(1), args.commit or named.group(2))
        new, seen = rewrite(old, generated)
    except (Missing, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL  datasheet  cannot run: {error}")
        return 1
    unused = sorted(set(generated) - seen)
    if unused:
        print(f"FAIL  datasheet  {args.doc} has no place for {', '.join(unused)}")
        return 1
    if args.check:
        if new != old:
            print(f"FAIL  datasheet  {args.doc} differs from the build's figures")
            return 1
        print(f"PASS  datasheet  {args.doc} holds the build's figures")
        return 0
    doc.write_text(new)
    print(f"datasheet: {len(seen)} tables of {args.doc} written from {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
