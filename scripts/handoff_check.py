#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py : hand-off views against the final layout
# ----------------------------------------------------------------------------
"""Hold the hand-off views of rob_top to the final layout and netlist."""

import argparse
import re
import sys
from collections import defaultdict


class Unparsed(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------
def netlist_ports(path, module):
    """{name: (direction, msb, lsb)}, msb and lsb None for a scalar."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        raise Unparsed(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    if not ports:
        raise Unparsed(f"{path}: module {module} declares no ports")
    return ports


# ---- Liberty ---------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unparsed(f"Liberty: stray text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise Unparsed("Liberty: stray text at the end")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            stack[-1].attributes[token] = " ".join(value)
            index += 1
        elif following == "(":
            close = tokens.index(")", index)
            args = [unquote(item) for item in tokens[index + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            elif after == ";":
                stack[-1].attributes.setdefault(token, args)
                index = close + 2
            else:
                index = close + 1
        else:
            raise Unparsed(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: unclosed group {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, cell_name, path):
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"{path}: no cell {cell_name}")
    return cells[0]


def liberty_ports(library, cell, path):
    """{name: (direction, msb, lsb)} as in netlist_ports."""
    types = {group.args[0]: group.attributes for group in library.find("type")}
    ports = {}
    for pin in cell.find("pin"):
        name = pin.args[0]
        if "[" in name:
            raise Unparsed(f"{path}: bus bit {name} outside its bus")
        ports[name] = (pin.attributes.get("direction"), None, None)
    for bus in cell.find("bus"):
        name = bus.args[0]
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise Unparsed(f"{path}: bus {name} has no type")
        msb, lsb = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        if int(bus_type["bit_width"]) != abs(msb - lsb) + 1:
            raise Unparsed(f"{path}: type of bus {name} has an inconsistent width")
        bits = sorted(int(re.search(r"\[(\d+)\]$", pin.args[0]).group(1)) for pin in bus.find("pin"))
        if bits != list(range(min(msb, lsb), max(msb, lsb) + 1)):
            raise Unparsed(f"{path}: bus {name} holds bits {bits[:4]}.. not {msb}:{lsb}")
        ports[name] = (bus.attributes.get("direction"), msb, lsb)
    return ports


# ---- LEF -------------------------------------------------------------------
def microns_to_dbu(value, units):
    return round(float(value) * units)


def parse_lef(path, macro, units):
    """Outline size, pins {name: {direction, use, shapes}}, blockages {layer: [rect]}."""
    size = None
    pins = {}
    blockages = defaultdict(list)
    inside = False
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if not inside:
            if keyword == "MACRO" and words[1] == macro:
                inside = True
            continue
        if keyword == "END" and len(words) == 2 and words[1] == macro:
            break
        if section is None:
            if keyword == "SIZE":
                size = (microns_to_dbu(words[1], units), microns_to_dbu(words[3], units))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise Unparsed(f"{where}: unknown statement {keyword}")
        elif section in ("pin", "port"):
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(microns_to_dbu(value, units) for value in words[1:5])
                pin["shapes"].add((layer, box))
            elif keyword == "END":
                section = "pin" if section == "port" else None
            elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                continue
            else:
                raise Unparsed(f"{where}: unknown pin statement {keyword}")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                blockages[layer].append(tuple(microns_to_dbu(value, units) for value in words[1:5]))
            elif keyword == "END":
                section = None
            else:
                raise Unparsed(f"{where}: unknown blockage statement {keyword}")
    if size is None:
        raise Unparsed(f"{path}: no macro {macro} with a SIZE")
    return size, pins, blockages


# ---- DEF -------------------------------------------------------------------
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def parse_def(path):
    """Units, outline points, pins {name: {...}} and supply straps {net: {(layer, rect)}}."""
    units = None
    outline = None
    sections = {"PINS": [], "SPECIALNETS": []}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    current = None
                    if all(sections.values()):
                        break
                else:
                    sections[current].append(line)
            elif words[0] in sections:
                current = words[0]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
    if units is None or outline is None or not sections["PINS"]:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    for words in def_statements(sections["PINS"]):
        if words[0] != "-":
            raise Unparsed(f"{path}: pin statement {' '.join(words[:4])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pins[words[1]] = pin
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                ports.append({"layers": [], "at": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"layers": [], "at": None})
                numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                ports[-1]["layers"].append((words[index + 1], numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                ports[-1]["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word in ("POLYGON", "VIA"):
                raise Unparsed(f"{path}: pin {words[1]} has a {word}, which this check does not read")
            index += 1
        for port in ports:
            if port["at"] is None:
                raise Unparsed(f"{path}: pin {words[1]} is not placed")
            x, y, orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["layers"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))

    straps = defaultdict(set)
    for words in def_statements(sections["SPECIALNETS"]):
        net = words[1]
        pieces = []
        for word in words[2:]:
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                pieces.append([])
            elif pieces:
                pieces[-1].append(word)
        for piece in pieces:
            if len(piece) < 2 or not re.fullmatch(r"\d+", piece[1]):
                continue
            layer, width = piece[0], int(piece[1])
            points = []
            tail = []
            index = 2
            while index < len(piece):
                if piece[index] == "(":
                    close = piece.index(")", index)
                    points.append(piece[index + 1:close])
                    index = close + 1
                elif piece[index] == "+":
                    index += 3 if piece[index + 1] == "SHAPE" else 2
                else:
                    tail.append(piece[index])
                    index += 1
            if len(points) != 2 or tail:
                continue
            (xa, ya), (xb, yb) = points[0][:2], points[1][:2]
            xa, ya = int(xa), int(ya)
            xb = xa if xb == "*" else int(xb)
            yb = ya if yb == "*" else int(yb)
            half = width // 2
            if xa == xb:
                rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
            elif ya == yb:
                rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            else:
                raise Unparsed(f"{path}: diagonal special wire on {net}")
            straps[net].add((layer, rect))
    return units, outline, pins, straps


# ---- Geometry --------------------------------------------------------------
def inside_polygon(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def covers_exactly(rects, polygon):
    """True when the rectangles tile the rectilinear polygon, overlaps allowed."""
    xs = sorted({point[0] for point in polygon} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({point[1] for point in polygon} | {r[1] for r in rects} | {r[3] for r in rects})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            covered = any(r[0] < x < r[2] and r[1] < y < r[3] for r in rects)
            if covered != inside_polygon(x, y, polygon):
                return False
    return True


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


# ---- Checks ----------------------------------------------------------------
def check_abstract(lef_path, def_path, macro, supply_layer):
    faults = []
    units, outline, def_pins, straps = parse_def(def_path)
    size, lef_pins, blockages = parse_lef(lef_path, macro, units)

    xs = [point[0] for point in outline]
    ys = [point[1] for point in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    if box[:2] != (0, 0):
        outline = [(x - box[0], y - box[1]) for x, y in outline]
    box = (0, 0, box[2] - box[0], box[3] - box[1])
    if size != box[2:]:
        faults.append(f"SIZE {size} differs from the DEF outline {box[2:]} (dbu)")
    if not blockages:
        faults.append("no blockages, so the LEF does not give the outline")
    for layer, rects in sorted(blockages.items()):
        if not covers_exactly(rects, outline):
            faults.append(f"blockages on {layer} differ from the {len(outline)}-vertex outline")

    for name, pin in sorted(def_pins.items()):
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            faults.append(f"pin {name} is missing from the LEF")
            continue
        for key in ("direction", "use"):
            if lef_pin[key] != pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {pin[key]} in the DEF")
        expected = {(layer, clip(rect, box)) for layer, rect in pin["shapes"]}
        if lef_pin["shapes"] != expected:
            faults.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])} "
                          f"differ from the DEF's {sorted(expected)}")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = lef_pins.get(net)
        expected = {shape for shape in straps.get(net, ()) if shape[0] == supply_layer}
        if not expected:
            faults.append(f"the DEF has no {supply_layer} straps on {net}")
        if lef_pin is None:
            faults.append(f"supply pin {net} is missing from the LEF")
            continue
        if lef_pin["use"] != use:
            faults.append(f"supply pin {net}: USE {lef_pin['use']}, not {use}")
        layers = {layer for layer, rect in lef_pin["shapes"]}
        if layers != {supply_layer}:
            faults.append(f"supply pin {net} is on {sorted(layers)}, not {supply_layer} alone")
        if lef_pin["shapes"] != expected:
            missing = len(expected - lef_pin["shapes"])
            extra = len(lef_pin["shapes"] - expected)
            faults.append(f"supply pin {net}: {missing} {supply_layer} straps missing, {extra} shapes extra")

    extra = sorted(set(lef_pins) - set(def_pins) - {"VDD", "VSS"})
    if extra:
        faults.append(f"LEF pins not in the DEF: {', '.join(extra[:10])}")
    summary = (f"{len(lef_pins)} pins, {sum(len(r) for r in blockages.values())} blockages "
               f"on {len(blockages)} layers")
    return faults, summary


def check_model(lib_path, netlist, cell_name):
    library = parse_liberty(lib_path)
    cell = liberty_cell(library, cell_name, lib_path)
    model = liberty_ports(library, cell, lib_path)
    faults = []
    for name, (direction, msb, lsb) in sorted(netlist.items()):
        if name not in model:
            faults.append(f"port {name} is missing")
            continue
        model_direction, model_msb, model_lsb = model[name]
        if model_direction != direction:
            faults.append(f"port {name}: direction {model_direction}, netlist {direction}")
        if (model_msb, model_lsb) != (msb, lsb):
            faults.append(f"port {name}: range {model_msb}:{model_lsb}, netlist {msb}:{lsb}")
    for name in sorted(set(model) - set(netlist)):
        faults.append(f"port {name} is not in the netlist")
    return faults, f"{len(model)} ports"


def run_views(args):
    failed = 0
    checks = [("abstract", args.lef, lambda: check_abstract(args.lef, args.def_file, args.cell, args.supply_layer))]
    netlist = {}
    try:
        netlist = netlist_ports(args.netlist, args.cell)
    except (OSError, Unparsed) as error:
        print(f"FAIL  handoff_check  netlist {args.netlist}: {error}")
        failed += 1
    for lib in args.lib:
        checks.append(("model", lib, lambda lib=lib: check_model(lib, netlist, args.cell)))
    for kind, path, check in checks:
        try:
            faults, summary = check()
        except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
            faults, summary = [f"not read: {error}"], ""
        if faults or not netlist:
            failed += 1
            print(f"FAIL  handoff_check  {kind} {path}: {len(faults)} faults")
            for fault in faults[:args.limit]:
                print(f"      {fault}")
            if len(faults) > args.limit:
                print(f"      and {len(faults) - args.limit} more")
        else:
            print(f"PASS  handoff_check  {kind} {path}: {summary}")
    return 1 if failed else 0


# ---- Model against flat timing ---------------------------------------------
def lookup(library, group, first, second):
    """Bilinear look-up of a table group, extrapolated at the edges."""
    template = group.args[0] if group.args else "scalar"
    rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
    if template == "scalar":
        return rows[0][0]
    indices = {}
    templates = [t for t in library.find("lu_table_template") if t.args == [template]]
    if len(templates) != 1:
        raise Unparsed(f"no template {template}")
    for number in (1, 2):
        key = f"index_{number}"
        source = group.attributes.get(key) or templates[0].attributes.get(key)
        if source is not None:
            indices[number] = [float(value) for value in source[0].split(",")]
    variables = [templates[0].attributes.get("variable_1"), templates[0].attributes.get("variable_2")]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(axis) - 2 and value > axis[low + 1]:
            low += 1
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if 2 not in indices:
        i0, i1, t = bracket(indices[1], first if variables[0] != "total_output_net_capacitance" else second)
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + t * (row[i1] - row[i0])
    i0, i1, t = bracket(indices[1], first)
    j0, j1, u = bracket(indices[2], second)
    low = rows[i0][j0] + u * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + u * (rows[i1][j1] - rows[i1][j0])
    return low + t * (high - low)


def model_figures(library, cell, loads):
    """{port: {figure: ps}} at zero transitions and the constrained loads."""
    figures = defaultdict(dict)
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if timing.attributes.get("related_pin") != "clk":
                continue
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                value = max(lookup(library, tables[edge], 0.0, 0.0)
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                figures[name]["setup" if kind == "setup_rising" else "hold"] = value
            elif kind == "rising_edge":
                if name not in loads:
                    raise Unparsed(f"no load for output {name}")
                # The output pin's own capacitance is part of the load that
                # indexes its tables, as static timing reads them. Without it
                # a 4 fF port falls below the first index and reads 22 ps short.
                values = []
                for edge, side in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if edge not in tables:
                        continue
                    own = pin.attributes.get(f"{side}_capacitance", pin.attributes.get("capacitance"))
                    if own is None:
                        raise Unparsed(f"output {name} has no capacitance")
                    values.append(lookup(library, tables[edge], 0.0, loads[name] + float(own)))
                if "sdf_cond" in timing.attributes:
                    figures[name]["early"] = min(values)
                else:
                    figures[name]["late"] = max(values)
    return figures


def model_port_names(library, cell, path):
    names = set()
    for name, (direction, msb, lsb) in liberty_ports(library, cell, path).items():
        if name == "clk":
            continue
        if msb is None:
            names.add(name)
        else:
            names.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    return names


def port_table(path):
    """Ports listed and their figures, from one table of handoff_check.tcl."""
    ports = set()
    figures = defaultdict(dict)
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["port", "kind", "late", "early"]:
            raise Unparsed(f"{path}: unexpected header {header}")
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                raise Unparsed(f"{path}: unparsed line {line.strip()!r}")
            port, kind, late, early = words
            if port in ports:
                raise Unparsed(f"{path}: port {port} listed twice")
            ports.add(port)
            names = ("setup", "hold") if kind == "input" else ("late", "early")
            for name, value in zip(names, (late, early)):
                if value != "-":
                    figures[port][name] = float(value)
    if not ports:
        raise Unparsed(f"{path}: no ports")
    return ports, figures


def port_group(port):
    for prefix in ("link", "host_", "ahb_"):
        if port.startswith(prefix):
            return prefix + "*"
    return "others"


LABELS = {"setup": "setup (input)", "hold": "hold (input)",
          "late": "clock to output, late", "early": "clock to output, early"}


def difference_table(model, flat, names=("the model", "flat timing")):
    """Table lines, the differences by port and figure, and the unmatched figures."""
    differences = defaultdict(list)
    unmatched = []
    for port in sorted(set(model) | set(flat)):
        if not model.get(port) or not flat.get(port):
            unmatched.append(f"port without a figure in {names[0] if not model.get(port) else names[1]}: {port}")
            continue
        for figure in LABELS:
            in_model = figure in model[port]
            in_flat = figure in flat[port]
            if in_model and in_flat:
                difference = model[port][figure] - flat[port][figure]
                differences[(port_group(port), figure)].append((difference, port))
            elif in_model or in_flat:
                unmatched.append(f"{port} {figure}: only in {names[0] if in_model else names[1]}")
    lines = [f"{'group':8} {'arc':24} {'ports':>5} {'worst':>8} {'mean':>8}  worst at"]
    for group in ("link*", "host_*", "ahb_*", "others"):
        for figure in LABELS:
            values = differences.get((group, figure))
            if not values:
                lines.append(f"{group:8} {LABELS[figure]:24} {0:>5} {'-':>8} {'-':>8}")
                continue
            worst, port = max(values, key=lambda item: abs(item[0]))
            mean = sum(value for value, _ in values) / len(values)
            lines.append(f"{group:8} {LABELS[figure]:24} {len(values):>5} {worst:8.2f} {mean:8.2f}  {port}")
    found = [(difference, port, figure) for (group, figure), values in differences.items()
             for difference, port in values]
    for side, figures in (("inputs", ("setup", "hold")), ("outputs", ("late", "early"))):
        values = [(difference, port) for difference, port, figure in found
                  if figure in figures and port != "rst_n"]
        if values:
            worst, port = max(values, key=lambda item: abs(item[0]))
            lines.append(f"Worst difference of the {side} without rst_n: {worst:.2f} ps at {port}")
    return lines, found, unmatched


def derate_table(timed, tables):
    """Ratio of the model in static timing to its own tables, by arc."""
    lines = [f"{'arc':24} {'ports':>5} {'ratio':>7} {'lowest':>7} {'highest':>7}"]
    for figure in LABELS:
        pairs = [(timed[port][figure], tables[port][figure]) for port in sorted(set(timed) & set(tables))
                 if figure in timed[port] and figure in tables[port]]
        # Single ratios are taken only where rounding to 0.01 ps cannot move them.
        ratios = [value_timed / value_table for value_timed, value_table in pairs if abs(value_table) >= 50]
        if not pairs or not ratios:
            lines.append(f"{LABELS[figure]:24} {len(pairs):>5} {'-':>7} {'-':>7} {'-':>7}")
            continue
        total = sum(value for value, _ in pairs) / sum(value for _, value in pairs)
        lines.append(f"{LABELS[figure]:24} {len(pairs):>5} {total:7.4f} {min(ratios):7.4f} {max(ratios):7.4f}")
    return lines


RESET_NOTE = [
    "rst_n differs by the early clock insertion delay to the reset synchronizer,",
    "because the model holds the synchronizer's recovery check as a setup arc",
    "against clk less that delay, while flat timing bounds the rst_n wire by",
    "set_max_delay -ignore_clock_latency and counts no clock latency.",
]


def run_compare(args):
    library = parse_liberty(args.lib)
    cell = liberty_cell(library, args.cell, args.lib)
    loads = {}
    for match in re.finditer(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", open(args.sdc).read()):
        loads[match.group(2)] = float(match.group(1))
    model = model_figures(library, cell, loads)
    ports = model_port_names(library, cell, args.lib)

    tables = {}
    missing = []
    for option, path in (("--flat", args.flat), ("--flat-without-derates", args.flat_without_derates),
                         ("--model-timing", args.model_timing)):
        listed, figures = port_table(path)
        tables[option] = figures
        missing.extend(f"port {port} of the model not in {path}" for port in sorted(ports - listed))
        missing.extend(f"port {port} in {path} not in the model" for port in sorted(listed - ports))

    lines = [
        f"Model {args.lib} against flat timing {args.flat}",
        "",
        "Each figure counts from the clock edge at the clk port, with ideal port",
        "transitions and without clock uncertainty. The model is read at zero",
        "transition and at each output's set_load plus the pin's own capacitance.",
        "A difference is the model's figure less flat timing's, in ps. Setup and",
        "hold are the constraint arcs of the inputs, late and early the",
        "clock-to-output arcs.",
        "",
    ]
    table, found, unmatched = difference_table(model, tables["--flat"])
    lines.extend(table)
    compared = len(found)

    plain, plain_found, plain_unmatched = difference_table(model, tables["--flat-without-derates"])
    lines.extend(["", f"The same against flat timing without derates, {args.flat_without_derates}:", ""])
    lines.extend(plain)
    compared += len(plain_found)
    unmatched += plain_unmatched

    timed, timed_found, timed_unmatched = difference_table(
        tables["--model-timing"], tables["--flat"], ("the model in static timing", "flat timing"))
    lines.extend(["", f"The model in static timing with the derates of the constraints, {args.model_timing},",
                  "against flat timing with derates:", ""])
    lines.extend(timed)
    compared += len(timed_found)
    unmatched += timed_unmatched

    # The chip reads the model in static timing with its own derates, so that
    # reading must stand for flat timing. rst_n is set apart, as noted below.
    over = [f"{port} {figure}: model in static timing {difference:+.2f} ps from flat timing, "
            f"more than {args.tolerance:g} ps" for difference, port, figure in timed_found
            if port != "rst_n" and abs(difference) > args.tolerance]
    lines.append(f"Each difference of this table but rst_n's is held to {args.tolerance:g} ps: "
                 f"{len(over)} over it.")

    lines.extend(["", "The model in static timing with derates against the model's own tables,",
                  "as the ratio of the sums of each arc's figures and its lowest and highest",
                  "ratio of one port:", ""])
    lines.extend(derate_table(tables["--model-timing"], model))

    reset = [figures.get("rst_n", {}).get("setup") for figures in (model, tables["--flat"])]
    if None not in reset:
        lines.extend([""] + RESET_NOTE)

    untimed = sorted(ports - set(model) - set(tables["--flat"]) - set(tables["--model-timing"]))
    lines.append("")
    if untimed:
        lines.append(f"{len(untimed)} ports have no arc in the model and no path in either timing:")
        lines.extend(f"  {' '.join(untimed[index:index + 6])}" for index in range(0, len(untimed), 6))
    problems = missing + unmatched + over
    if problems:
        lines.append(f"{len(problems)} faults:")
        lines.extend(f"  {item}" for item in problems)
    else:
        lines.append("Every port arc of the model has a flat figure and a figure in static timing,")
        lines.append("and the reverse, and the model in static timing is within the tolerance.")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if compared == 0 or problems:
        print(f"FAIL  handoff_compare: {compared} figures compared, {len(problems)} faults")
        return 1
    print(f"PASS  handoff_compare: {compared} figures compared")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="abstract against the DEF, models against the netlist's ports")
    views.add_argument("--lef", required=True)
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--netlist", required=True)
    views.add_argument("--lib", nargs="+", required=True)
    views.add_argument("--cell", default="rob_top")
    views.add_argument("--supply-layer", default="M9")
    views.add_argument("--limit", type=int, default=20)
    compare = commands.add_parser("compare", help="the slow model's port arcs against flat timing and static timing")
    compare.add_argument("--lib", required=True)
    compare.add_argument("--flat", required=True)
    compare.add_argument("--flat-without-derates", required=True)
    compare.add_argument("--model-timing", required=True)
    compare.add_argument("--sdc", required=True)
    compare.add_argument("--cell", default="rob_top")
    compare.add_argument("--tolerance", type=float, default=5.0)
    compare.add_argument("--out")
    args = parser.parse_args()
    try:
        return run_views(args) if args.command == "views" else run_compare(args)
    except (OSError, Unparsed, KeyError, ValueError) as error:
        print(f"FAIL  handoff_check  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
