# ----------------------------------------------------------------------------
# diag_repair_layout.py : DEF components, routes and the notch corner
# ----------------------------------------------------------------------------

import csv
import re

from diag_clock_text import clean, fail


def read_components(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
                if match:
                    names.add(clean(match.group(1)))
    if not names:
        fail(f"no components in {path}")
    return names


# ---- Routes ----------------------------------------------------------------
# Every point of a net's routed wires, in um. A wire reaches a region only
# through one of its end points, since the regions are quadrants and the
# wires run along x or y.
def read_routes(path, wanted):
    units = None
    routes = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        if units is None:
            fail(f"no UNITS line before NETS in {path}")
        name = None
        routed = False
        points = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if name in wanted:
                    routes[name] = points
                name = clean(text.split()[1])
                routed = False
                points = []
                if name not in wanted:
                    continue
            if name not in wanted:
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            if not routed:
                if "ROUTED" not in tokens:
                    continue
                tokens = tokens[tokens.index("ROUTED"):]
                routed = True
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT":
                    index += 6
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    fields = tokens[index + 1:close]
                    if len(fields) < 2:
                        fail(f"unreadable point in net {name} of {path}")
                    x = last[0] if fields[0] == "*" else int(fields[0])
                    y = last[1] if fields[1] == "*" else int(fields[1])
                    last = (x, y)
                    points.append((x / units, y / units))
                    index = close + 1
                    continue
                if token in ("NEW", "ROUTED", "+"):
                    last = None
                index += 1
        if name in wanted:
            routes[name] = points
    return routes


# ---- Notch corner ----------------------------------------------------------
class Corner:
    """The die's one inside corner, the arms of the L beside it and the rows."""

    def __init__(self, die, rows, macros, ports):
        self.die = die
        self.ports = ports
        self.macros = macros
        area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
        inside = []
        for index, (x, y) in enumerate(die):
            before, after = die[index - 1], die[(index + 1) % len(die)]
            turn = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
            if turn * area < 0:
                inside.append((x, y))
        if len(inside) != 1:
            fail(f"the die has {len(inside)} inside corners, not one")
        self.x, self.y = inside[0]
        left_rows = [r for r in rows if r[0] < self.x]
        lower_rows = [r for r in rows if r[1] < self.y]
        if not left_rows or not lower_rows:
            fail("no rows on one side of the notch corner")
        self.row_y = min(r[1] for r in left_rows)
        self.row_x = min(r[0] for r in lower_rows)
        column = [r for r in lower_rows if r[0] == self.row_x]
        self.column_x1 = min(r[2] for r in column)
        self.left_rows = len({r[1] for r in left_rows})

    def left_arm(self, x, y):
        return x < self.x

    def lower_arm(self, x, y):
        return y < self.y and x >= self.x

    def describe(self):
        width = max(x for x, _ in self.die)
        height = max(y for _, y in self.die)
        return (
            f"The die is an L of {width:.2f} x {height:.2f} um whose one inside corner stands at "
            f"({self.x:.3f}, {self.y:.3f}) um, the notch being {self.x:.2f} x {self.y:.2f} um. The rows "
            f"above the notch start at y {self.row_y:.3f} um ({self.left_rows} rows run left of the corner), "
            f"and the rows beside it start at x {self.row_x:.3f} um, the column's rows ending at "
            f"x {self.column_x1:.3f} um.\n"
            f"The left arm is everything left of the corner (x < {self.x:.3f}, above the notch) and the "
            f"lower arm everything below it (y < {self.y:.3f}, right of the notch: the column, the lower "
            f"banks and the row channel). A route with a point in each arm must pass round the corner, "
            f"since the notch holds no wire. A net is counted when its own route does so, and a repair "
            f"cell's repeater tree (its net before repair, every buffer and inverter followed) when the "
            f"routes of its nets together do.")


def corner_geometry(path):
    die, rows, macros, ports = [], [], {}, {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                if row["kind"] == "die":
                    die.append((float(row["x0"]), float(row["y0"])))
                elif row["kind"] == "row":
                    rows.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))
                elif row["kind"] == "macro":
                    macros[clean(row["name"])] = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
                elif row["kind"] == "port":
                    ports[clean(row["name"])] = ((float(row["x0"]) + float(row["x1"])) / 2,
                                                 (float(row["y0"]) + float(row["y1"])) / 2)
                else:
                    fail(f"unknown kind {row['kind']} in {path}")
            except (TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
    if len(die) < 6 or not rows or not macros or not ports:
        fail(f"{path} lacks the die polygon, rows, macros or ports")
    return Corner(die, rows, macros, ports)
