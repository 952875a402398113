#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_digest.py : digest of the placed cells of layouts
# ----------------------------------------------------------------------------
"""Usage: scripts/layout_digest.py write --run RUN --level NAME DEF ... > DIGEST
       scripts/layout_digest.py check DIGEST --level NAME DEF ...

A digest holds, for each level, the count and SHA-256 of every component
of the DEF (name, master, placement point and orientation, placement status
left out), the count of each master, and a short hash of each row and of
each group of names, so that check can name the rows and the cells that
differ.
"""

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter, defaultdict

NAME_GROUPS = 512
SHORT_HASH = 16
LISTED = 20
STATUS = {"PLACED", "FIXED", "FIRM", "COVER"}
ROW = re.compile(r"^ROW\s+(\S+)\s+\S+\s+-?\d+\s+(-?\d+)\s")

failures = []
report = sys.stdout


def fail(text):
    failures.append(text)
    print(f"FAIL  layout_digest  {text}", file=report)


def sha(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


# Two independent groupings of the names, so that a cell in a changed row
# and in a changed group of each is seldom there by chance
def name_groups(name):
    digest = hashlib.sha256(name.encode()).digest()
    return [f"{part + 1}.{int.from_bytes(digest[4 * part:4 * part + 4], 'big') % NAME_GROUPS}" for part in range(2)]


# ============================================================================
# DEF components
# ============================================================================

class Layout:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.units = None
        self.row_names = {}
        self.cells = []

    def read(self):
        try:
            handle = open(self.path, encoding="utf-8")
        except OSError as error:
            fail(f"{self.level}: cannot read {self.path} ({error.strerror})")
            return False
        declared = None
        entries = []
        entry = []
        try:
            with handle:
                for line in handle:
                    stripped = line.strip()
                    if declared is None:
                        if stripped.startswith("UNITS DISTANCE MICRONS"):
                            self.units = int(stripped.split()[3])
                        elif stripped.startswith("ROW "):
                            match = ROW.match(stripped)
                            if match:
                                self.row_names.setdefault(int(match.group(2)), match.group(1))
                        elif stripped.startswith("COMPONENTS "):
                            declared = int(stripped.split()[1])
                        continue
                    if stripped.startswith("END COMPONENTS"):
                        break
                    if not stripped or stripped.startswith("#"):
                        continue
                    entry.append(stripped)
                    if stripped.endswith(";"):
                        entries.append(" ".join(entry))
                        entry = []
                else:
                    if declared is not None:
                        fail(f"{self.level}: {self.path} ends inside its COMPONENTS section")
                        return False
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            fail(f"{self.level}: cannot read {self.path} ({error})")
            return False

        if declared is None:
            fail(f"{self.level}: {self.path} has no COMPONENTS section")
            return False
        if self.units is None:
            fail(f"{self.level}: {self.path} has no UNITS DISTANCE MICRONS")
            return False
        for text in entries:
            cell = self.parse(text)
            if cell is None:
                fail(f"{self.level}: unreadable component in {self.path}: {text[:100]}")
                return False
            self.cells.append(cell)
        if not self.cells:
            fail(f"{self.level}: {self.path} has an empty COMPONENTS section")
            return False
        if len(self.cells) != declared:
            fail(f"{self.level}: {self.path} declares {declared} components and holds {len(self.cells)}")
            return False
        return True

    @staticmethod
    def parse(text):
        tokens = text.rstrip(";").split()
        if len(tokens) < 3 or tokens[0] != "-":
            return None
        name = tokens[1].replace("\\", "")
        master = tokens[2]
        for index, token in enumerate(tokens[3:], start=3):
            if token in STATUS and tokens[index + 1:index + 2] == ["("]:
                try:
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                except (IndexError, ValueError):
                    return None
                return name, master, x, y, orient, f"{name} {master} {x} {y} {orient}"
            if token == "UNPLACED":
                return name, master, None, None, None, f"{name} {master} unplaced"
        return None

    def summary(self):
        rows = defaultdict(list)
        groups = defaultdict(list)
        for name, master, x, y, orient, line in self.cells:
            rows["-" if y is None else str(y)].append(line)
            for key in name_groups(name):
                groups[key].append(line)
        listing = sorted(cell[5] for cell in self.cells)
        return {
            "units": str(self.units),
            "components": str(len(listing)),
            "sha256": sha(listing),
            "master": Counter(cell[1] for cell in self.cells),
            "row": {key: (len(lines), sha(sorted(lines))[:SHORT_HASH]) for key, lines in rows.items()},
            "group": {key: (len(lines), sha(sorted(lines))[:SHORT_HASH]) for key, lines in groups.items()},
        }

    def where(self, key):
        if key == "-":
            return "unplaced cells"
        text = f"row at y {int(key) / self.units:.3f} um"
        if int(key) in self.row_names:
            text += f" ({self.row_names[int(key)]})"
        return text


# ============================================================================
# Digest file
# ============================================================================

def sort_key(key):
    try:
        return (0, [int(part) for part in key.split(".")])
    except ValueError:
        return (1, key)


def write_digest(args):
    # The digest itself goes to the standard output, so faults go elsewhere
    global report
    report = sys.stderr
    levels = read_levels(args.level)
    if failures:
        return 1
    command = shlex.join(["scripts/layout_digest.py"] + sys.argv[1:])
    out = sys.stdout
    out.write("# " + "-" * 76 + "\n")
    out.write(f"# layout digest : placed cells of run {args.run}, " + " and ".join(layout.level for layout in levels) + "\n")
    out.write("# " + "-" * 76 + "\n")
    out.write(f"# Generated by scripts/layout_digest.py from the final layouts of run {args.run},\n"
              "# and never edited by hand:\n"
              f"#   {command}\n"
              "# A level's sha256 covers its components sorted by name, one line each:\n"
              "# name, master, x and y in DEF units, orientation. Rows are keyed by y.\n"
              "# Groups 1.N and 2.N hold the names whose SHA-256 has bytes 0 to 3, and 4\n"
              f"# to 7, equal to N modulo {NAME_GROUPS} (big-endian). Each row and group gives its\n"
              f"# count and the first {SHORT_HASH} hex digits of the SHA-256 of its sorted lines.\n\n")
    out.write(f"{'run':<12}{args.run}\n{'groups':<12}{NAME_GROUPS}\n")
    for layout in levels:
        summary = layout.summary()
        out.write(f"\n{'level':<12}{layout.level}\n")
        for field in ("units", "components", "sha256"):
            out.write(f"{field:<12}{summary[field]}\n")
        for master, count in sorted(summary["master"].items()):
            out.write(f"{'master':<12}{master:<26}{count:>7}\n")
        for kind in ("row", "group"):
            for key in sorted(summary[kind], key=sort_key):
                count, short = summary[kind][key]
                out.write(f"{kind:<12}{key:<8}{count:>6}  {short}\n")
    return 0


def read_digest(path):
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read digest {path} ({error})")
        return None, {}
    run = None
    levels = {}
    level = None
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword == "run" and len(fields) == 2:
            run = fields[1]
        elif keyword == "groups" and len(fields) == 2 and fields[1] == str(NAME_GROUPS):
            continue
        elif keyword == "level" and len(fields) == 2:
            level = levels.setdefault(fields[1], {"master": Counter(), "row": {}, "group": {}})
        elif level is not None and keyword in ("units", "components", "sha256") and len(fields) == 2:
            level[keyword] = fields[1]
        elif level is not None and keyword == "master" and len(fields) == 3:
            level["master"][fields[1]] = int(fields[2])
        elif level is not None and keyword in ("row", "group") and len(fields) == 4:
            level[keyword][fields[1]] = (int(fields[2]), fields[3])
        else:
            fail(f"digest {path} line {number} not understood: {line.strip()[:80]}")
            return None, {}
    for name, level in levels.items():
        if not all(field in level for field in ("units", "components", "sha256")):
            fail(f"digest {path} lacks the count, units or sha256 of {name}")
            return None, {}
    if run is None or not levels:
        fail(f"digest {path} names no run or no level")
        return None, {}
    return run, levels


def read_levels(pairs):
    layouts = []
    seen = set()
    for level, path in pairs or []:
        if level in seen:
            fail(f"{level}: given twice")
            continue
        seen.add(level)
        layout = Layout(level, path)
        if layout.read():
            layouts.append(layout)
    if not pairs:
        fail("no --level given")
    return layouts


# ============================================================================
# Comparison
# ============================================================================

def compare(layout, expected):
    level = layout.level
    found = layout.summary()
    if found["units"] != expected["units"]:
        fail(f"{level}: {found['units']} DEF units per micron, digest {expected['units']}")
        return
    if found["sha256"] == expected["sha256"] and found["components"] == expected["components"]:
        return

    # Totals and masters
    if found["components"] != expected["components"]:
        fail(f"{level}: {found['components']} components, digest {expected['components']}")
    else:
        fail(f"{level}: {found['components']} components as in the digest, but their sha256 differs")
    masters = [master for master in sorted(set(found["master"]) | set(expected["master"]))
               if found["master"][master] != expected["master"][master]]
    for master in masters[:LISTED]:
        fail(f"{level}: {found['master'][master]} of {master}, digest {expected['master'][master]}")
    if len(masters) > LISTED:
        fail(f"{level}: {len(masters) - LISTED} more masters differ in count")

    # Rows and name groups
    changed = {}
    for kind in ("row", "group"):
        changed[kind] = sorted((key for key in set(found[kind]) | set(expected[kind])
                                if found[kind].get(key) != expected[kind].get(key)), key=sort_key)
    for key in changed["row"][:LISTED]:
        count, _ = found["row"].get(key, (0, ""))
        reference, _ = expected["row"].get(key, (0, ""))
        state = "content differs" if count == reference else f"digest {reference}"
        fail(f"{level}: {layout.where(key)}: {count} cells, {state}")
    if len(changed["row"]) > LISTED:
        fail(f"{level}: {len(changed['row']) - LISTED} more rows differ")

    # A cell in a changed row and in a changed group of both groupings is the
    # likely culprit. A cell that was removed leaves no such trace here.
    rows, groups = set(changed["row"]), set(changed["group"])
    suspects = [cell for cell in layout.cells
                if ("-" if cell[3] is None else str(cell[3])) in rows and set(name_groups(cell[0])) <= groups]
    for name, master, x, y, orient, _ in sorted(suspects, key=lambda cell: cell[5])[:LISTED]:
        place = "unplaced" if x is None else f"at ({x / layout.units:.3f}, {y / layout.units:.3f}) {orient}"
        fail(f"{level}: cell {name} ({master}) {place} differs from the digest")
    if len(suspects) > LISTED:
        fail(f"{level}: {len(suspects) - LISTED} more cells under suspicion")
    if not suspects:
        fail(f"{level}: no cell of the DEF singled out, so a cell of the digest may be missing "
             f"({len(changed['group'])} name groups differ)")


def check_digest(args):
    run, expected = read_digest(args.digest)
    layouts = read_levels(args.level)
    if run is None:
        return 1
    given = {layout.level for layout in layouts} | {level for level, _ in args.level or []}
    for level in sorted(set(expected) - given):
        fail(f"{level}: in the digest, but no DEF given")
    for layout in layouts:
        if layout.level not in expected:
            fail(f"{layout.level}: not in the digest {args.digest}")
        else:
            compare(layout, expected[layout.level])
    if failures:
        return 1
    counts = ", ".join(f"{layout.level} {len(layout.cells)}" for layout in layouts)
    print(f"PASS  layout_digest  components match run {run}'s digest ({counts})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--run", required=True)
    write.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"))
    check = commands.add_parser("check")
    check.add_argument("digest")
    check.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"))
    args = parser.parse_args()
    return write_digest(args) if args.command == "write" else check_digest(args)


if __name__ == "__main__":
    sys.exit(main())
