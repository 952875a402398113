#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static IR drop map of one supply net as a PNG
# ----------------------------------------------------------------------------
# Usage: scripts/ir_map.py VOLTAGE_CSV LIMITS_TOML PNG [--width N]
#        scripts/ir_map.py --instances TOP_DIR BANK_DIR OUT_DIR [--width N]
# VOLTAGE_CSV is sign-off's ir/NET.voltage.csv. The colours run from no drop
# to the level's limit, and points over the limit are magenta. With
# --instances, each bank instance gets a map of each net: the partition's own
# drop with the top's drop at the instance added, both at 1.25 times the
# power, against the instance limit of 3% of 0.63 V.

import argparse
import csv
import importlib.machinery
import importlib.util
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow/rob_top"))
from congestion import OUTSIDE, colour, write_png  # noqa: E402

BIN_UM = 3.0


def render(drops, limit_v, png, width):
    """Map of (x, y, drop) points, each bin of BIN_UM taking its worst drop."""
    die_w = max(point[0] for point in drops)
    die_h = max(point[1] for point in drops)
    columns = int(die_w / BIN_UM) + 1
    lines = int(die_h / BIN_UM) + 1
    worst = [[-1.0] * columns for _ in range(lines)]
    for x, y, drop in drops:
        column, line = int(x / BIN_UM), lines - 1 - int(y / BIN_UM)
        worst[line][column] = max(worst[line][column], drop)

    # Bins without a node, such as those over a partition, stay white.
    scale = width / (columns * BIN_UM)
    height = round(lines * BIN_UM * scale)
    pixels = []
    for y in range(height):
        row = worst[min(lines - 1, int(y / (BIN_UM * scale)))]
        pixels.append([OUTSIDE if value < 0 else colour(100 * value / limit_v)
                       for value in (row[min(columns - 1, int(x / (BIN_UM * scale)))]
                                     for x in range(width))])
    write_png(png, width, height, pixels)
    return max(drops, key=lambda item: item[2])


def read_drops(path, supply=None):
    """(x, y, drop) of every node of a voltage file, and the supply level."""
    with open(path) as stream:
        points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                  for row in csv.DictReader(stream)]
    if not points:
        raise ValueError(f"{path} holds no point")

    # A ground net sits near 0 V, and its share is taken of the supply net's
    # level at its sources, from the VDD file beside it.
    volts = sorted(point[2] for point in points)
    ground = volts[len(volts) // 2] < volts[-1] / 2
    if supply is None:
        supply = volts[-1]
        if ground:
            with open(Path(path).with_name("VDD.voltage.csv")) as stream:
                supply = max(float(row["Voltage"]) for row in csv.DictReader(stream))
    return [(x, y, value if ground else supply - value) for x, y, value in points], supply


def level_map(args):
    limit_pct = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    drops, supply = read_drops(args.voltages)
    peak = render(drops, limit_pct / 100 * supply, args.png, args.width)
    print(f"ir_map: worst {1000 * peak[2]:.2f} mV ({100 * peak[2] / supply:.2f}% of {supply:.3f} V) "
          f"at {peak[0]:.1f}, {peak[1]:.1f} um, limit {limit_pct}%, {args.png}")
    return 0


def instance_maps(top_dir, bank_dir, out_dir, width):
    loader = importlib.machinery.SourceFileLoader("ir_instances", str(Path(__file__).with_name("ir_instances")))
    spec = importlib.util.spec_from_loader("ir_instances", loader)
    ir = importlib.util.module_from_spec(spec)
    loader.exec_module(ir)

    top_supply = ir.ir_figures(top_dir)[1]
    nets = ir.voltages(top_dir)
    boxes = ir.outlines(ir.def_text(top_dir), ir.def_text(bank_dir))
    if len(boxes) != 4:
        raise ValueError(f"{len(boxes)} partition instances in {top_dir}, not 4")
    limit_v = ir.LIMIT_PCT / 100 * ir.SUPPLY_V
    Path(out_dir).mkdir(parents=True, exist_ok=True)
    for net in sorted(nets):
        ideal = ir.reference([row[3] for row in nets[net]], top_supply)
        own, _ = read_drops(Path(bank_dir) / f"ir/{net}.voltage.csv", supply=top_supply)
        for name, (left, bottom, right, upper) in sorted(boxes.items()):
            inside = [row[3] for row in nets[net]
                      if row[0] == name or (left <= row[1] <= right and bottom <= row[2] <= upper)]
            if not inside:
                raise ValueError(f"no {net} node of the top inside {name}")
            top_drop = max(abs(value - ideal) for value in inside)
            drops = [(x, y, ir.PEAK_SCALE * (drop + top_drop)) for x, y, drop in own]
            png = Path(out_dir) / f"{name}_ir_{net}.png"
            peak = render(drops, limit_v, png, width)
            print(f"ir_map: {name} {net}: worst {1000 * peak[2]:.2f} mV "
                  f"({100 * peak[2] / ir.SUPPLY_V:.2f}% of {ir.SUPPLY_V} V) at {peak[0]:.1f}, {peak[1]:.1f} um "
                  f"of the partition, top {1000 * top_drop:.2f} mV, limit {ir.LIMIT_PCT:g}%, {png}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", action="store_true")
    parser.add_argument("inputs", nargs=3)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    try:
        if args.instances:
            return instance_maps(*map(Path, args.inputs), args.width)
        args.voltages, args.limits, args.png = args.inputs
        return level_map(args)
    except Exception as error:  # a missing or unparsed input of any kind
        print(f"ir_map: cannot run: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
