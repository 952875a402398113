#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py : bump points of the floorplan into the top's sign-off file
# ----------------------------------------------------------------------------
# Usage: scripts/bump_sources.py [--check] POINTS CONFIG
# POINTS is the bump_sources.toml that the floorplan stage writes. The
# sources.VDD and sources.VSS lists of CONFIG's [power] table are replaced by
# it, or with --check only compared, and the exit code is 1 if they differ.

import re
import sys


def lists(text):
    found = re.findall(r"^sources\.(VDD|VSS) = \[\n(.*?)^\]\n", text, re.S | re.M)
    return {net: body for net, body in found}


def main(argv):
    check = "--check" in argv
    args = [arg for arg in argv if arg != "--check"]
    if len(args) != 2:
        print("usage: bump_sources.py [--check] POINTS CONFIG", file=sys.stderr)
        return 2
    points, config = args
    new = lists(open(points).read())
    text = open(config).read()
    old = lists(text)
    for net in ("VDD", "VSS"):
        if net not in new or not new[net].strip():
            print(f"bump_sources: {points} has no {net} points", file=sys.stderr)
            return 2
        if net not in old:
            print(f"bump_sources: {config} has no sources.{net} list", file=sys.stderr)
            return 2
    if all(new[net] == old[net] for net in ("VDD", "VSS")):
        print(f"bump_sources: {config} matches {points}")
        return 0
    if check:
        print(f"bump_sources: {config} differs from {points}; run without --check")
        return 1
    for net in ("VDD", "VSS"):
        text = text.replace(f"sources.{net} = [\n{old[net]}]\n", f"sources.{net} = [\n{new[net]}]\n")
    open(config, "w").write(text)
    print(f"bump_sources: {config} updated from {points}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
