# ----------------------------------------------------------------------------
# diag_repair_tables.py : rob_top repair cells by kind, net and bus
# ----------------------------------------------------------------------------

import math
import re
import statistics
from collections import Counter, defaultdict, deque

from diag_clock_text import OUT, BUILD, READ, clean, fail, item, need, para, ps, rows, table, title
from diag_repair_layout import corner_geometry, read_components, read_routes

REPAIR = re.compile(r"^(rebuffer|remap|split|gate_clone|clone|load_slew|max_cap|max_length|fanout|wire|input|output)"
                    r"(\d+)$")
TIMING_KINDS = ("rebuffer", "remap", "split", "gate_clone", "clone")
DESIGN_KINDS = ("load_slew", "max_cap", "max_length", "fanout", "wire", "input", "output")
REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL)")
STAGES = ("place", "cts", "grt", "route")

# Estimates: buffered route at SS, the specification's figure for the
# partition budgets, and a lean repeater tree of one buffer for every 8 loads
# and every 150 um of route.
PACE = 0.6
LEAN_FANOUT = 8
LEAN_SPACING = 150.0
RICH_SLACK = 150.0
DIE_WIDE = 100
SETUP_UNCERTAINTY = 30.0
PERIOD = 1000.0

# Partition budgets outside the partition, ps (Specification, section 6.2)
PARTITION_BUDGETS = [("input", r"^retire_", 450.0), ("input", r".", 600.0), ("output", r".", 700.0)]


# ---- Units -----------------------------------------------------------------
def named_unit(inst):
    """Unit an instance's own name gives, or None for logic and repair cells."""
    if re.match(r"^u_bank\d$", inst):
        return inst
    if "." in inst:
        return inst.split(".")[0]
    if re.match(r"^_\d+_$", inst) or REPAIR.match(inst) or re.match(r"^(hold|eco_|spare_|clkbuf|net)", inst):
        return None
    return "top " + re.sub(r"(\[\d+\])?\$.*$", "", re.sub(r"_\d+$", "", inst))


def pin_unit(pin, labels=None):
    """Unit of a pin: port bus, partition pin bus, named unit or nearest one."""
    pin = clean(pin)
    if pin in ("", "none"):
        return "none"
    if pin.startswith("port:"):
        pin = pin[5:]
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    inst, name = pin.rsplit("/", 1)
    if re.match(r"^u_bank\d$", inst):
        return inst + "/" + re.sub(r"\[\d+\]$", "", name)
    unit = named_unit(inst)
    if unit is None:
        return labels.get(inst, "logic") if labels is not None else "logic"
    return unit


def bus_of(start, end):
    return f"{pin_unit(start)} -> {pin_unit(end)}"


# ---- Netlist ---------------------------------------------------------------
class Netlist:
    def __init__(self):
        folder = OUT / "repair"
        self.instances = {clean(r["instance"]): r for r in rows(folder / "instances.tsv", ("x", "y", "area_um2"))}
        self.nets = {}
        for row in rows(folder / "nets.tsv", ("hpwl_um", "routed_um")):
            row["driver"] = clean(row["driver"])
            row["loads"] = [clean(p) for p in row["loads"].split()]
            self.nets[clean(row["net"])] = row
        self.cells = rows(folder / "cells.tsv")
        for cell in self.cells:
            cell["cell"] = clean(cell["cell"])
            cell["inputs"] = [clean(n) for n in cell["inputs"].split()]
            cell["output"] = clean(cell["output"])
            match = REPAIR.match(cell["cell"])
            if not match:
                fail(f"repair cell {cell['cell']} of no known kind")
            cell["kind"] = match.group(1)
            cell["number"] = int(match.group(2))
            cell["group"] = "timing" if cell["kind"] in TIMING_KINDS else "design"
            cell["slack"] = None if cell["slack"] == "none" else float(cell["slack"])
            if not cell["inputs"]:
                fail(f"repair cell {cell['cell']} has no input net")
            for net in [cell["output"]] + cell["inputs"]:
                if net not in self.nets:
                    fail(f"net {net} of {cell['cell']} not in the net table")
            if cell["cell"] not in self.instances:
                fail(f"repair cell {cell['cell']} not in the instance table")
        self.nets_of = defaultdict(list)
        for name, net in self.nets.items():
            for pin in [net["driver"]] + net["loads"]:
                if pin and not pin.startswith("port:"):
                    self.nets_of[pin.rsplit("/", 1)[0]].append(name)

    def master(self, inst):
        return self.instances[inst]["master"] if inst in self.instances else ""

    def repeater(self, inst):
        return REPEATER.match(self.master(inst)) is not None

    def tree(self, start):
        """Nets joined through buffers and inverters: one net before repair."""
        seen = {start}
        stack = [start]
        while stack:
            net = self.nets[stack.pop()]
            for pin in [net["driver"]] + net["loads"]:
                if not pin or pin.startswith("port:"):
                    continue
                inst = pin.rsplit("/", 1)[0]
                if self.repeater(inst):
                    for other in self.nets_of[inst]:
                        if other not in seen:
                            seen.add(other)
                            stack.append(other)
        return frozenset(seen)

    def ends(self, tree):
        """Root driver and leaf loads of a repeater tree."""
        root, leaves = "", []
        for name in tree:
            net = self.nets[name]
            pin = net["driver"]
            if pin and (pin.startswith("port:") or not self.repeater(pin.rsplit("/", 1)[0])):
                root = pin
            for pin in net["loads"]:
                if pin.startswith("port:") or not self.repeater(pin.rsplit("/", 1)[0]):
                    leaves.append(pin)
        return root, leaves

    def labels(self):
        """Each logic or repair cell takes the unit of the nearest register or SRAM.

        Partitions and ports are left out as sources, since a partition's
        hundreds of pins would claim most of the logic around it.
        """
        labels = {}
        queue = deque()
        for inst in sorted(self.instances):
            unit = named_unit(inst)
            if unit is not None and not re.match(r"^u_bank\d$", inst):
                labels[inst] = unit
                queue.append(inst)
        while queue:
            inst = queue.popleft()
            for name in self.nets_of[inst]:
                net = self.nets[name]
                pins = [net["driver"]] + net["loads"]
                if len(pins) > 64:
                    continue
                for pin in pins:
                    if not pin or pin.startswith("port:"):
                        continue
                    other = pin.rsplit("/", 1)[0]
                    if other not in labels and not re.match(r"^u_bank\d$", other):
                        labels[other] = labels[inst]
                        queue.append(other)
        return labels


# ---- Report ----------------------------------------------------------------
def repair_report():
    netlist = Netlist()
    cells = netlist.cells
    counts = Counter(c["group"] for c in cells)
    if not counts["timing"] or not counts["design"]:
        fail("no timing or no design repair cells found")
    geometry = corner_geometry(need(OUT / "repair/outline.tsv"))
    labels = netlist.labels()

    stage_of = {}
    for stage in STAGES:
        for name in read_components(need(BUILD / "rob_top" / f"{stage}.def")):
            stage_of.setdefault(name, stage)
    for cell in cells:
        cell["stage"] = stage_of.get(cell["cell"], "timing round")
        inst = netlist.instances[cell["cell"]]
        cell["area"], cell["x"], cell["y"] = inst["area_um2"], inst["x"], inst["y"]
        cell["split"] = max(cell["inputs"], key=lambda n: netlist.nets[n]["hpwl_um"])

    # repeater trees and their routes
    tree_of = {}
    for cell in cells:
        if netlist.repeater(cell["cell"]) and cell["output"] not in tree_of:
            tree = netlist.tree(cell["output"])
            for name in tree:
                tree_of[name] = tree
    wanted = set(tree_of)
    for cell in cells:
        wanted.update([cell["output"]] + cell["inputs"])
    routes = read_routes(need(BUILD / "rob_top/final.def"), wanted)
    missing = [n for n in wanted if n not in routes and netlist.nets[n]["routed_um"] > 0]
    if missing:
        fail(f"{len(missing)} routed nets not found in final.def, such as {missing[0]}")

    def turns(names):
        left = lower = False
        for name in names:
            for x, y in routes.get(name, ()):
                left |= geometry.left_arm(x, y)
                lower |= geometry.lower_arm(x, y)
        return left and lower

    tree_facts = {}
    for tree in set(tree_of.values()):
        root, leaves = netlist.ends(tree)
        tree_facts[tree] = {"root": root, "leaves": leaves, "route": sum(netlist.nets[n]["routed_um"] for n in tree),
                            "turns": turns(tree)}
    for cell in cells:
        tree = tree_of.get(cell["output"])
        cell["tree"] = tree
        cell["turns_own"] = any(turns([n]) for n in [cell["output"]] + cell["inputs"])
        cell["turns_tree"] = tree_facts[tree]["turns"] if tree else cell["turns_own"]
        if cell["slack"] is not None:
            cell["bus"] = bus_of(cell["startpoint"], cell["endpoint"])
        elif tree:
            cell["bus"] = f"{pin_unit(tree_facts[tree]['root'])} (constant in func mode)"
        else:
            cell["bus"] = "unconstrained"

    text = ["rob_top repair cells, release 2.0 layout", "=" * 40, ""]
    text.append(para(
        f"Build {BUILD}. Setup slacks are those of the worst path through each cell at SS in the func mode, "
        f"on sign-off's parasitics. {counts['timing']:,} timing repair cells and {counts['design']:,} design "
        f"repair cells were found by name in the final layout."))
    text.append(kinds_section(cells))
    text.append(nets_section(cells, netlist, labels, tree_facts))
    paths_section(cells, tree_facts, text)
    text.append(corner_section(cells, tree_facts, geometry, netlist))
    text.append(causes_section(cells, netlist, tree_facts, geometry))
    text.append(budget_section())
    text.append(title("Files read"))
    text.extend(sorted(set(READ)))
    (OUT / "repair.txt").write_text("\n".join(text) + "\n")
    write_cells(cells, netlist, labels, tree_facts)
    print(f"diag: wrote {OUT / 'repair.txt'} and {OUT / 'repair_cells.tsv'}")


def kinds_section(cells):
    text = [title("1. Cells by kind")]
    text.append("Cells by the kind in their name, with their masters, area and the stage whose DEF first holds them.\n")
    body = []
    for kind in TIMING_KINDS + DESIGN_KINDS:
        group = [c for c in cells if c["kind"] == kind]
        if not group:
            body.append([kind, 0, "", "", "", ""])
            continue
        masters = Counter(re.sub(r"_ASAP7_75t_", " ", c["master"]) for c in group)
        stages = Counter(c["stage"] for c in group)
        order = list(STAGES) + ["timing round"]
        body.append([kind, len(group), f"{sum(c['area'] for c in group):.1f}", len(masters),
                     ", ".join(f"{m} {n}" for m, n in masters.most_common(4)),
                     ", ".join(f"{s} {n}" for s, n in sorted(stages.items(), key=lambda i: order.index(i[0])))])
    body.append(["all", len(cells), f"{sum(c['area'] for c in cells):.1f}", "", "", ""])
    text.append(table(["Kind", "Cells", "Area (um2)", "Masters", "Main masters", "Stage first seen"], body,
                      [False, True, True, True, False, False]))
    return "\n".join(text)


def nets_section(cells, netlist, labels, tree_facts):
    text = [title("2. Nets the cells sit on")]
    text.append("The net a cell drives and the net it was put on (its input, the longest one for a gate), with")
    text.append("half-perimeter and routed length (odb wires) in um, medians and largest.\n")
    body = []
    for kind in [k for k in TIMING_KINDS + DESIGN_KINDS if any(c["kind"] == k for c in cells)]:
        group = [c for c in cells if c["kind"] == kind]
        drive = [netlist.nets[c["output"]] for c in group]
        split = [netlist.nets[c["split"]] for c in group]
        fanout = [len(n["loads"]) for n in drive]
        body.append([kind, len(group), ps(statistics.median(n["hpwl_um"] for n in drive)),
                     ps(max(n["hpwl_um"] for n in drive)), ps(statistics.median(n["routed_um"] for n in drive)),
                     ps(max(n["routed_um"] for n in drive)), ps(statistics.median(n["hpwl_um"] for n in split)),
                     ps(statistics.median(n["routed_um"] for n in split)), ps(max(n["routed_um"] for n in split)),
                     ps(statistics.median(fanout), 0), max(fanout)])
    text.append(table(["Kind", "Cells", "Drives: HPWL", "largest", "routed", "largest", "Put on: HPWL", "routed",
                       "largest", "Fanout", "largest"], body))
    text.append("")
    text.append(para(
        "The units the cells join: for a buffer or inverter the driver and loads of its repeater tree (the "
        "net before repair, every buffer and inverter followed), for a gate the driver of the net it was put "
        "on and the loads of the net it drives. Logic cells carry no unit in their names and take that of "
        "the nearest register or SRAM in the netlist (partition pins and ports name themselves). The 20 "
        "largest pairs:"))
    pairs = Counter()
    for cell in cells:
        if cell["tree"]:
            root, leaves = tree_facts[cell["tree"]]["root"], tree_facts[cell["tree"]]["leaves"]
        else:
            root, leaves = netlist.nets[cell["split"]]["driver"], netlist.nets[cell["output"]]["loads"]
        driver = pin_unit(root, labels)
        loads = sorted({pin_unit(p, labels) for p in leaves})
        pairs[(cell["group"], driver, ", ".join(loads[:3]) + (" and more" if len(loads) > 3 else ""))] += 1
    text.append(table(["Repair", "Driver", "Loads", "Cells"],
                      [list(k) + [v] for k, v in pairs.most_common(20)], [False, False, False, True]))
    return "\n".join(text)


def paths_section(cells, tree_facts, text):
    text.append(title("3. Worst setup path through each cell"))
    text.append("The slack of the worst SS setup path through each cell's output, by kind, in cells:\n")
    bins = [(None, 20), (20, 50), (50, 100), (100, RICH_SLACK), (RICH_SLACK, None)]
    body = []
    for kind in [k for k in TIMING_KINDS + DESIGN_KINDS if any(c["kind"] == k for c in cells)]:
        group = [c for c in cells if c["kind"] == kind]
        line = [kind, len(group)]
        for low, high in bins:
            line.append(sum(1 for c in group if c["slack"] is not None and (low is None or c["slack"] >= low)
                            and (high is None or c["slack"] < high)))
        line.append(sum(1 for c in group if c["slack"] is None))
        slacks = [c["slack"] for c in group if c["slack"] is not None]
        line += [ps(min(slacks)), ps(statistics.median(slacks))]
        body.append(line)
    text.append(table(["Kind", "Cells", "< 20 ps", "20-50", "50-100", f"100-{RICH_SLACK:.0f}",
                       f">= {RICH_SLACK:.0f}", "no path", "Worst", "Median"], body))
    text.append("")
    text.append(para(
        "The cells by bus, named by the units at the two ends of that path, the 30 largest. Route is the "
        "median routed length of the repeater trees the cells stand in (the net as synthesis left it, from "
        "its driver through every buffer and inverter to its loads); Corner counts the cells whose tree "
        "passes round the notch's inside corner (section 4)."))
    buses = defaultdict(list)
    for cell in cells:
        buses[cell["bus"]].append(cell)
    body = []
    for bus, group in sorted(buses.items(), key=lambda i: (-len(i[1]), i[0]))[:30]:
        kinds = Counter(c["kind"] for c in group)
        slacks = [c["slack"] for c in group if c["slack"] is not None]
        trees = {c["tree"] for c in group if c["tree"]}
        body.append([bus, len(group), ", ".join(f"{k} {n}" for k, n in kinds.most_common(3)),
                     f"{sum(c['area'] for c in group):.1f}",
                     ps(statistics.median(tree_facts[t]["route"] for t in trees)) if trees else "n/a",
                     ps(min(slacks)) if slacks else "n/a", ps(statistics.median(slacks)) if slacks else "n/a",
                     sum(c["turns_tree"] for c in group)])
    text.append(table(["Bus (start -> end)", "Cells", "Kinds", "Area", "Route", "Worst", "Median", "Corner"],
                      body, [False, True, False, True, True, True, True, True]))


def corner_section(cells, tree_facts, geometry, netlist):
    text = [title("4. Buses round the notch's inside corner")]
    text.append(para(geometry.describe()))
    own = sum(c["turns_own"] for c in cells)
    in_tree = [c for c in cells if c["turns_tree"]]
    wide = [c for c in in_tree if c["tree"] and len(tree_facts[c["tree"]]["leaves"]) > DIE_WIDE]
    text.append(para(
        f"{own} repair cells drive or sit on a net whose own route passes round the corner, and {len(in_tree)} "
        f"stand in a repeater tree that does. {len(wide)} of those are on die-wide trees of more than "
        f"{DIE_WIDE} loads (scan enable, test mode and reset), which reach both arms as they reach "
        f"everything; the other {len(in_tree) - len(wide)} are on buses that cross between the arms. By bus:"))
    groups = defaultdict(list)
    for cell in in_tree:
        groups[cell["bus"]].append(cell)
    body = []
    for bus, group in sorted(groups.items(), key=lambda i: (-len(i[1]), i[0])):
        kinds = Counter(c["kind"] for c in group)
        slacks = [c["slack"] for c in group if c["slack"] is not None]
        trees = {c["tree"] for c in group if c["tree"]}
        leaves = sum(len(tree_facts[t]["leaves"]) for t in trees)
        body.append([bus, len(group), sum(c["turns_own"] for c in group),
                     ", ".join(f"{k} {n}" for k, n in kinds.most_common(3)), len(trees), leaves,
                     ps(statistics.median(tree_facts[t]["route"] for t in trees)) if trees else "n/a",
                     ps(min(slacks)) if slacks else "n/a"])
    text.append(table(["Bus (start -> end)", "Cells", "Own net", "Kinds", "Trees", "Loads", "Route (um)", "Worst"],
                      body, [False, True, True, False, True, True, True, True]))
    text.append("")
    text.append(para(
        "The link data inputs and the first register each reaches (repeaters followed), distance from the "
        "pin in um. The datasheet has every data port registered next to its pins; the registers of link "
        "0 and link 1 stand in the column, across the corner from their pins on the notch's top edge."))
    text.append(link_registers(netlist, geometry)[0])
    return "\n".join(text)


def link_registers(netlist, geometry):
    """Distance from each link data input to the register it feeds."""
    body = []
    found = {}
    ports = {}
    for name, net in netlist.nets.items():
        if re.match(r"^port:link\d_data\[", net["driver"]):
            ports[net["driver"][5:]] = name
    if not ports:
        fail("no link data input nets found")
    for link in range(4):
        distances = []
        across = 0
        for port in sorted(p for p in ports if p.startswith(f"link{link}_data[")):
            _, leaves = netlist.ends(netlist.tree(ports[port]))
            registers = [p for p in leaves if REGISTER.match(netlist.master(p.rsplit("/", 1)[0]))]
            if not registers or port not in geometry.ports:
                fail(f"no register or no place for {port}")
            px, py = geometry.ports[port]
            inst = netlist.instances[registers[0].rsplit("/", 1)[0]]
            distances.append(abs(inst["x"] - px) + abs(inst["y"] - py))
            across += geometry.left_arm(px, py) != geometry.left_arm(inst["x"], inst["y"])
        found[link] = statistics.median(distances)
        body.append([f"link{link}_data", len(distances), ps(min(distances)), ps(statistics.median(distances)),
                     ps(max(distances)), across])
    return table(["Ports", "Bits", "Least", "Median", "Most", "Across the corner"], body), found


def lean(facts):
    """Cells a lean repeater tree would need: by loads and by route."""
    return max(0, math.ceil(len(facts["leaves"]) / LEAN_FANOUT) - 1) + int(facts["route"] // LEAN_SPACING)


def over_lean(cells, tree_facts):
    """Each cell's share of its tree's repair cells beyond a lean tree.

    Port buffers are left out, since the flow puts one on every port.
    """
    members = defaultdict(list)
    for cell in cells:
        if cell["tree"] and cell["kind"] not in ("input", "output"):
            members[cell["tree"]].append(cell)
    for tree, group in members.items():
        share = max(0, len(group) - lean(tree_facts[tree])) / len(group)
        for cell in group:
            cell["over_lean"] = share
    for cell in cells:
        cell.setdefault("over_lean", 0.0)


def causes_section(cells, netlist, tree_facts, geometry):
    groups = [
        ("port buffers", lambda c: c["kind"] in ("input", "output")),
        ("scan enable and test mode", lambda c: c["slack"] is None),
        ("reset distribution", lambda c: c["bus"].startswith("top reset")),
        ("return tag to the output queue", lambda c: c["bus"] == "u_order -> u_host_out"),
        ("crossbar feeds of u_bank1, u_bank3", lambda c: re.match(r"^u_xbar -> u_bank[13]/", c["bus"])),
        ("crossbar feeds of u_bank0, u_bank2", lambda c: re.match(r"^u_xbar -> u_bank[02]/", c["bus"])),
        ("link inputs", lambda c: re.match(r"^port link\d_\w+ -> g_link", c["bus"])),
        ("link receive to crossbar", lambda c: re.match(r"^g_link\[\d\] -> u_xbar$", c["bus"])),
        ("register port", lambda c: "ahb_" in c["bus"] or c["bus"] == "u_regs -> u_regs"),
        ("partition outputs", lambda c: re.match(r"^u_bank\d/", c["bus"])),
        ("ordering, allocator, tag context", lambda c: re.match(r"^(u_order|u_alloc|u_tagctx) -> "
                                                                r"(u_order|u_alloc|u_tagctx)$", c["bus"])),
        ("other", lambda c: True),
    ]
    over_lean(cells, tree_facts)
    taken = set()
    chosen = {}
    for label, rule in groups:
        chosen[label] = [c for c in cells if id(c) not in taken and rule(c)]
        taken.update(id(c) for c in chosen[label])

    body = []
    facts = {}
    for label, _ in groups:
        group = chosen[label]
        if not group:
            continue
        slacks = [c["slack"] for c in group if c["slack"] is not None]
        trees = {c["tree"] for c in group if c["tree"]}
        spare = round(sum(c["over_lean"] for c in group))
        rich = sum(1 for c in group if c["slack"] is not None and c["slack"] >= RICH_SLACK)
        facts[label] = {"cells": group, "trees": trees, "spare": spare, "rich": rich}
        body.append([label, len(group), f"{sum(c['area'] for c in group):.0f}", ps(min(slacks)) if slacks else "n/a",
                     ps(statistics.median(slacks)) if slacks else "n/a", len(trees), rich, spare])
    text = [title("5. Causes and remedies")]
    text.append(para(
        "Every repair cell falls in one group below, the first whose rule takes it. Rich counts the cells "
        f"whose worst path meets setup by {RICH_SLACK:.0f} ps or more. Over lean counts the cells in repeater "
        f"trees beyond a lean tree of one buffer for every {LEAN_FANOUT} loads and every {LEAN_SPACING:.0f} um "
        "of route, an estimate of what repair settings alone could take back."))
    text.append(table(["Group", "Cells", "Area (um2)", "Worst", "Median", "Trees", "Rich", "Over lean"], body,
                      [False, True, True, True, True, True, True, True]))
    text.append("")
    text.append(remedies(facts, chosen, netlist, tree_facts, geometry))
    return "\n".join(text)


def remedies(facts, chosen, netlist, tree_facts, geometry):
    lines = []
    _, link_distance = link_registers(netlist, geometry)

    def figures(label):
        group = chosen[label]
        slacks = [c["slack"] for c in group if c["slack"] is not None]
        return len(group), (min(slacks) if slacks else None), facts.get(label, {}).get("spare", 0)

    def far_end(group):
        """Farthest end register from the path's start register, in um."""
        far = 0.0
        for cell in group:
            start = cell["startpoint"].rsplit("/", 1)[0]
            end = cell["endpoint"].rsplit("/", 1)[0]
            if start in netlist.instances and end in netlist.instances:
                a, b = netlist.instances[start], netlist.instances[end]
                far = max(far, abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]))
        return far

    count, worst, spare = figures("port buffers")
    lines.append(item(
        f"Port buffers ({count}): one per port from buffer_ports, and the datasheet allows one buffer between "
        f"pin and register. They stay."))
    count, worst, spare = figures("scan enable and test mode")
    lines.append(item(
        f"Scan enable and test mode ({count}): the trees of two nets held constant in the func mode, which "
        f"reach every scan flop and clock gate. They are needed for shift and stay; {spare} are over lean."))
    count, worst, spare = figures("return tag to the output queue")
    group = chosen["return tag to the output queue"]
    leaves = sum(len(tree_facts[t]["leaves"]) for t in facts["return tag to the output queue"]["trees"])
    reach = far_end(group)
    lines.append(item(
        f"Return tag to the output queue ({count}, worst {ps(worst)} ps): u_order.return_tag_q, bits 8 and 9 "
        f"above all, selects the bank of every bit of the line merge and the queue entries along the host "
        f"strip, {leaves} loads up to {reach:.0f} um from the register. Copies of those register bits along "
        f"the strip, one every 60 um or so, each with a local tree, would bring the group near its lean "
        f"figure ({count - spare} cells) and take about {PACE * max(0.0, reach - 60.0):.0f} ps of wire off "
        f"the worst path (at {PACE} ps/um), provided the copies' own inputs have that slack. The "
        f"specification's latency is unchanged, since a copy is no new stage."))
    count, worst, spare = figures("crossbar feeds of u_bank1, u_bank3")
    routes = [tree_facts[t]["route"] for t in facts.get("crossbar feeds of u_bank1, u_bank3", {"trees": set()})
              ["trees"]]
    lines.append(item(
        f"Crossbar feeds of u_bank1 and u_bank3 ({count}, worst {ps(worst)} ps): the feeds leave the crossbar "
        f"in the column and run the row channel and the column channel, {ps(statistics.median(routes), 0)} um "
        f"of route at the median, as the floorplan intends (one pin plan, partitions in R0). The paths meet "
        f"setup with room, so most cells are there for slew or were left from the placement stage's "
        f"estimates: about {spare} are over lean. A layout gains cells here only by placing the crossbar "
        f"output registers of these two banks at the column channel, which moves the long wire before "
        f"the register and keeps it."))
    count, worst, spare = figures("crossbar feeds of u_bank0, u_bank2")
    lines.append(item(
        f"Crossbar feeds of u_bank0 and u_bank2 ({count}, worst {ps(worst)} ps): short feeds from the "
        f"column straight into the partitions' left edges, with a great deal of slack; {spare} are over "
        f"lean, left from estimates before routing."))
    count, worst, spare = figures("link inputs")
    lines.append(item(
        f"Link inputs ({count} besides the port buffers, worst {ps(worst)} ps): the pin registers of link 0 "
        f"and link 1 stand in the column, {link_distance[0]:.0f} and {link_distance[1]:.0f} um at the median "
        f"from their pins on the notch's top edge, so every bit turns the corner (section 4). Placed above "
        f"the notch next to their pins, as the floorplan plans link receive 0 and 1 and as the datasheet "
        f"promises, nearly all of these cells would go and the inputs would gain about "
        f"{PACE * (link_distance[0] - 10):.0f} and {PACE * (link_distance[1] - 10):.0f} ps. The 153 FIFO "
        f"outputs of each link then carry that distance to the crossbar instead, with a full cycle, where "
        f"a lean tree needs about one buffer for every {LEAN_SPACING:.0f} um."))
    count, worst, spare = figures("link receive to crossbar")
    lines.append(item(
        f"Link receive to crossbar ({count}, worst {ps(worst)} ps): FIFO outputs run up and down the column "
        f"to the crossbar, link 3's the length of it; {spare} are over lean."))
    count, worst, spare = figures("register port")
    group = chosen["register port"]
    remaps = sum(1 for c in group if c["kind"] == "remap")
    lines.append(item(
        f"Register port ({count}, {remaps} of them remapped gates, worst {ps(worst)} ps, the top's closest "
        f"class): the address and write data decode into the read data and counters within the 450 ps "
        f"left inside by the 550 ps budget. The ahb pins stand on the top edge over the left half of the "
        f"region above the notch, and the register port's flops spread right of them. Pins over the "
        f"register port, or the port's flops held under its pins, would shorten these paths; each 10 um "
        f"is worth about {PACE * 10:.0f} ps here, which the remaps now buy with logic."))
    count, worst, spare = figures("reset distribution")
    lines.append(item(
        f"Reset distribution ({count}, worst {ps(worst)} ps): reset_top_q fans out to the synchronous "
        f"resets of every top unit. One copy of the register for each unit, placed with it, keeps the "
        f"reset's timing (the same edge) and removes most of the long tree; {spare} are over lean."))
    count, worst, spare = figures("partition outputs")
    lines.append(item(
        f"Partition outputs ({count}, worst {ps(worst)} ps): notices and candidates of the lower banks rise "
        f"over the upper banks to the ordering control in the upper left; {spare} are over lean."))
    count, worst, spare = figures("ordering, allocator, tag context")
    allocator = [i["x"] for name, i in netlist.instances.items()
                 if name.startswith("u_alloc.") and REGISTER.match(i["master"])]
    lines.append(item(
        f"Ordering, allocator and tag context ({count}, worst {ps(worst)} ps): paths between units of the "
        f"upper left region, whose allocator registers spread from x {min(allocator):.0f} to "
        f"{max(allocator):.0f} um along the host strip; {spare} are over lean."))
    count, worst, spare = figures("other")
    lines.append(item(f"Other ({count}): many small buses; {spare} are over lean."))

    rebuffers = [c for group in chosen.values() for c in group if c["kind"] == "rebuffer"]
    rich = [c for c in rebuffers if c["slack"] is not None and c["slack"] >= RICH_SLACK]
    lines.append("")
    lines.append(para(
        f"Repair settings, across the groups: {len(rich)} of the {len(rebuffers)} rebuffer cells lie on paths "
        f"that meet setup by {RICH_SLACK:.0f} ps or more at sign-off, "
        f"{sum(1 for c in rich if c['stage'] == 'place')} of them from the placement stage, whose first setup "
        f"repair starts a whole period short at the output queue's bank multiplexers, and "
        f"{sum(1 for c in rich if c['stage'] == 'grt')} from the repair on global routes. No later stage "
        f"takes them out. A recovery pass of the setup repair after routing, or the removal of repair "
        f"buffers on such paths followed by one more repair, would take back a large part of them without "
        f"touching the floorplan. The over-lean figures above are the estimate of that part."))
    return "\n".join(lines)


def partition_references():
    """Late and early mean clock arrival of each partition's registers at SS.

    The partition's budgets count from its own reference register, which at
    the top is reached at its clk pin plus the partition's own insertion.
    """
    port = rows(OUT / "SS" / "bank_ports.tsv", ("late", "early"))[0]
    sinks = [s for s in rows(OUT / "SS" / "bank_sinks.tsv", ("late", "early")) if REGISTER.match(s["master"])]
    late = statistics.mean(s["late"] for s in sinks) - port["late"]
    early = statistics.mean(s["early"] for s in sinks) - port["early"]
    found = {}
    for pin in rows(OUT / "SS" / "clock_ports.tsv", ("late", "early")):
        if pin["pin"].endswith("/clk"):
            found[pin["pin"].split("/")[0]] = (pin["late"] + late, pin["early"] + early)
    if len(found) != 4:
        fail(f"clock arrival found at {len(found)} partition pins, not 4")
    return found, late, early


def budget_section():
    text = [title("6. Constraints against the specification")]
    text.append(para(
        "The top's port budgets in the func constraints are those of the specification (section 6.2) and the "
        "datasheet's drivers and loads (section 4), and the clock, derates and clock transition limit are "
        "as specified, so none of them is reported as too kind or too harsh. The partitions are another "
        "matter: the top is timed against the partition's Liberty view, whose arcs hold the partition as "
        "built, not its budget. The part of the cycle the top takes outside each partition pin is listed "
        "below against the specified budget, counted as the partition's constraints count it, from the "
        "clock of the partition's registers: for an input the data arrival at the pin less their late "
        "mean arrival, for an output their early mean arrival plus the period, less the setup uncertainty "
        "and the time the top requires the pin's data."))
    references, late, early = partition_references()
    buses = defaultdict(list)
    for row in rows(OUT / "repair" / "partition_pins.tsv", ("arrival", "slack")):
        instance, name = row["pin"].split("/", 1)
        bus = re.sub(r"\[\d+\]$", "", name)
        if bus.startswith("scan_"):
            continue
        if row["direction"] == "input":
            used = row["arrival"] - references[instance][0]
        else:
            used = references[instance][1] + PERIOD - SETUP_UNCERTAINTY - (row["arrival"] + row["slack"])
        budget = next(b for d, rule, b in PARTITION_BUDGETS if d == row["direction"] and re.match(rule, bus))
        buses[(row["direction"], bus, budget)].append((used, row["pin"]))
    if not buses:
        fail("no partition pins read")
    body = []
    over = []
    for (direction, bus, budget), pins in sorted(buses.items(), key=lambda i: i[0][2] - max(i[1])[0]):
        worst = max(pins)
        beyond = [pin for used, pin in pins if used > budget]
        over += beyond
        body.append([direction, bus, len(pins), ps(budget, 0), ps(worst[0]), ps(worst[0] - budget), len(beyond),
                     worst[1]])
    text.append(table(["Direction", "Pins", "Count", "Budget", "Used", "Over", "Pins over", "Worst pin"], body,
                      [False, False, True, True, True, True, True, False]))
    over_buses = ", ".join(sorted({re.sub(r"^u_bank\d/|\[\d+\]$", "", pin) for pin in over}))
    text.append("")
    text.append(para(
        f"The partitions' registers are reached {late:.1f} ps late and {early:.1f} ps early after their clk "
        f"pin at SS (partition's own run); the scan pins, timed through the lockup latches, are left out. "
        + (f"{len(over)} partition pins take more than their budget, on "
           f"{over_buses}. They pass "
           f"because the partition as built is faster at those pins than its budget promises, so the top's "
           f"timing is too kind there against the specification: a partition rebuilt to its budget would "
           f"break these paths. A new layout of the top should be held to the budgets, for example by "
           f"repairing it against a partition view whose interface arcs stand at the budget."
           if over else "No partition pin takes more than its budget.")))
    return "\n".join(text)


def write_cells(cells, netlist, labels, tree_facts):
    with open(OUT / "repair_cells.tsv", "w") as stream:
        stream.write("\t".join(["cell", "kind", "repair", "master", "area_um2", "x", "y", "stage", "input_net",
                                "input_hpwl_um", "input_routed_um", "output_net", "output_hpwl_um",
                                "output_routed_um", "fanout", "driver_unit", "load_units", "slack_ps", "startpoint",
                                "endpoint", "bus", "corner_own_net", "corner_tree"]) + "\n")
        for cell in sorted(cells, key=lambda c: (c["kind"], c["number"])):
            split = netlist.nets[cell["split"]]
            drive = netlist.nets[cell["output"]]
            if cell["tree"]:
                root, leaves = tree_facts[cell["tree"]]["root"], tree_facts[cell["tree"]]["leaves"]
            else:
                root, leaves = split["driver"], drive["loads"]
            load_units = ",".join(f"{unit}:{count}" for unit, count in
                                  Counter(pin_unit(p, labels) for p in leaves).most_common())
            stream.write("\t".join(str(v) for v in [
                cell["cell"], cell["kind"], cell["group"], cell["master"], cell["area"], cell["x"], cell["y"],
                cell["stage"], cell["split"], split["hpwl_um"], split["routed_um"], cell["output"],
                drive["hpwl_um"], drive["routed_um"], len(drive["loads"]), pin_unit(root, labels), load_units,
                "none" if cell["slack"] is None else cell["slack"], cell["startpoint"], cell["endpoint"],
                cell["bus"], int(cell["turns_own"]), int(cell["turns_tree"])]) + "\n")
