#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py : global route congestion map as a PNG
# ----------------------------------------------------------------------------

import argparse
import struct
import zlib

# ---- Colour scale ----------------------------------------------------------
# Usage over capacity in percent: blue when empty, through green and yellow to
# red at full, and magenta where a gcell is over capacity.
SCALE = [
    (0, (20, 30, 90)),
    (40, (30, 140, 200)),
    (60, (40, 180, 80)),
    (80, (230, 210, 40)),
    (100, (220, 40, 30)),
]
OVERFLOW = (255, 0, 255)
OUTSIDE = (255, 255, 255)
OUTLINE = (255, 255, 255)


def colour(percent):
    if percent > 100:
        return OVERFLOW
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def read_map(path):
    macros, rows = [], []
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
            elif words[0] == "cells":
                step = (float(words[3]), float(words[4]))
            elif words[0] == "macro":
                macros.append(tuple(float(word) for word in words[1:]))
            elif words[0] == "row":
                rows.append([int(word) for word in words[1:]])
    return die, step, macros, rows


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    (die_w, die_h), (step_x, step_y), macros, rows = read_map(args.map)
    scale = args.width / die_w
    height = round(die_h * scale)

    # Each pixel takes the worst gcell under it.
    pixels = [[OUTSIDE] * args.width for _ in range(height)]
    worst = [[-1] * args.width for _ in range(height)]
    for j, row in enumerate(rows):
        y0 = height - 1 - min(height - 1, int((j + 1) * step_y * scale))
        y1 = height - 1 - min(height - 1, int(j * step_y * scale))
        for i, percent in enumerate(row):
            if percent < 0:
                continue
            x0 = min(args.width - 1, int(i * step_x * scale))
            x1 = min(args.width - 1, max(x0, int((i + 1) * step_x * scale) - 1))
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    if percent > worst[y][x]:
                        worst[y][x] = percent
    for y in range(height):
        for x in range(args.width):
            if worst[y][x] >= 0:
                pixels[y][x] = colour(worst[y][x])

    # Macro outlines
    for x_min, y_min, x_max, y_max in macros:
        left, right = int(x_min * scale), min(args.width - 1, int(x_max * scale))
        top = height - 1 - min(height - 1, int(y_max * scale))
        bottom = height - 1 - min(height - 1, int(y_min * scale))
        for x in range(left, right + 1):
            pixels[top][x] = OUTLINE
            pixels[bottom][x] = OUTLINE
        for y in range(top, bottom + 1):
            pixels[y][left] = OUTLINE
            pixels[y][right] = OUTLINE

    write_png(args.png, args.width, height, pixels)
    over = sum(1 for row in rows for percent in row if percent > 100)
    print(f"congestion: {len(rows[0])} x {len(rows)} gcells, {over} over capacity, {args.png}")


if __name__ == "__main__":
    main()
