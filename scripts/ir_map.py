#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static IR drop map of one supply net as a PNG
# ----------------------------------------------------------------------------
# Usage: scripts/ir_map.py VOLTAGE_CSV LIMITS_TOML PNG [--width N]
# VOLTAGE_CSV is sign-off's ir/NET.voltage.csv. The colours run from no drop
# to the level's limit, and points over the limit are magenta.

import argparse
import csv
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow/rob_top"))
from congestion import OUTSIDE, colour, write_png  # noqa: E402

BIN_UM = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("limits")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    limit_pct = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    with open(args.voltages) as stream:
        points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                  for row in csv.DictReader(stream)]
    if not points:
        print(f"ir_map: {args.voltages} holds no point", file=sys.stderr)
        return 1

    # A ground net sits near 0 V, and its share is taken of the supply net's
    # level at its sources, from the VDD file beside it.
    volts = sorted(point[2] for point in points)
    ground = volts[len(volts) // 2] < volts[-1] / 2
    supply = volts[-1]
    if ground:
        with open(Path(args.voltages).with_name("VDD.voltage.csv")) as stream:
            supply = max(float(row["Voltage"]) for row in csv.DictReader(stream))
    drops = [(x, y, value if ground else supply - value) for x, y, value in points]
    limit_v = limit_pct / 100 * supply

    # Each bin of BIN_UM takes the worst drop in it. Bins without a node,
    # such as those over a partition, stay white.
    die_w = max(point[0] for point in points)
    die_h = max(point[1] for point in points)
    columns = int(die_w / BIN_UM) + 1
    lines = int(die_h / BIN_UM) + 1
    worst = [[-1.0] * columns for _ in range(lines)]
    for x, y, drop in drops:
        column, line = int(x / BIN_UM), lines - 1 - int(y / BIN_UM)
        worst[line][column] = max(worst[line][column], drop)
    scale = args.width / (columns * BIN_UM)
    height = round(lines * BIN_UM * scale)
    pixels = []
    for y in range(height):
        row = worst[min(lines - 1, int(y / (BIN_UM * scale)))]
        pixels.append([OUTSIDE if value < 0 else colour(100 * value / limit_v)
                       for value in (row[min(columns - 1, int(x / (BIN_UM * scale)))]
                                     for x in range(args.width))])
    write_png(args.png, args.width, height, pixels)

    peak = max(drops, key=lambda item: item[2])
    print(f"ir_map: worst {1000 * peak[2]:.2f} mV ({100 * peak[2] / supply:.2f}% of {supply:.3f} V) "
          f"at {peak[0]:.1f}, {peak[1]:.1f} um, limit {limit_pct}%, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
