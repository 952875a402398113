#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# diag_clock_repair.py : clock tree and repair cell tables of rob_top
# ----------------------------------------------------------------------------
"""Usage: scripts/diag_clock_repair.py [--only clock|repair]

Reads what diag_clock_tree.tcl, diag_clock_bank.tcl and diag_repair.tcl
wrote under DIAG_OUT, with sign-off's reports and the layout under
DIAG_BUILD, and writes clock_tree.txt, repair.txt and repair_cells.tsv in
DIAG_OUT. Fails on a missing file, a missing report section or a line it
cannot read.
"""

import argparse
import csv
import re
import statistics
from collections import Counter, defaultdict

from diag_clock_text import BUILD, OUT, READ, clean, fail, item, need, para, ps, rows, spread, table, title
from diag_repair_layout import corner_geometry
from diag_repair_tables import repair_report

CORNERS = ("SS", "FF")
CLOCK_LIMIT = 80.0
SKEW_LIMIT = 40.0


# ---- Sign-off reports ------------------------------------------------------
def worst_slack(path):
    """Least slack in a report of several path groups, with its endpoint."""
    text = need(path).read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if slack and end:
            found.append((float(slack.group(1)) * 1000.0, end.group(1)))
    if not found:
        fail(f"no slack or endpoint in {path}")
    return min(found)


def signoff_facts(path):
    """Slack lines, register sinks and slews of sign-off's sta.tsv, in ps."""
    facts = {"slack": [], "sink": {}, "slew": {}, "reference": None}
    for line in open(need(path)):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "slack":
                facts["slack"].append((fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
            elif fields[0] == "sink":
                facts["sink"][fields[2]] = float(fields[3]) * 1000.0
            elif fields[0] == "register":
                facts["slew"][fields[1]] = 1000.0 * max(float(fields[6]), float(fields[7]))
            elif fields[0] == "reference":
                facts["reference"] = (fields[2], float(fields[3]) * 1000.0)
        except (IndexError, ValueError):
            fail(f"unreadable line in {path}: {line[:80]}")
    if not facts["slack"] or not facts["sink"]:
        fail(f"no slack or sink lines in {path}")
    return facts


def liberty_insertion(path):
    """Slew index and the rising min and max clock_tree_path tables of clk."""
    text = need(path).read_text()
    start = text.find('pin("clk")')
    if start < 0:
        fail(f"no clk pin in {path}")
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)",
                          text[start:])
        if not match:
            fail(f"no {kind}_clock_tree_path on clk in {path}")
        template = re.search(r"lu_table_template\(" + match.group(1) + r"\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)", text)
        if not template:
            fail(f"no template {match.group(1)} in {path}")
        index = [float(v) for v in template.group(1).split(",")]
        values = [float(v) for v in match.group(2).split(",")]
        found[kind] = (index, values)
    return found


def interpolate(table_pair, x):
    index, values = table_pair
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            a, b = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - a) / (b - a)
    return values[-1]


def instance_power(path):
    power = {}
    with open(need(path)) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                power[clean(row["instance"])] = float(row["total_w"]) * 1000.0
            except (KeyError, ValueError):
                fail(f"unreadable power line in {path}")
    return power


# ---- Clock tree ------------------------------------------------------------
REGISTER = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^DHL")


def sink_kind(master):
    if REGISTER.match(master):
        return "register"
    if LATCH.match(master):
        return "latch"
    if master == "rob_bank":
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    return "other"


def cell_origin(name, master):
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith("sram_clock"):
        return "sram_clock"
    if name.startswith("scan_latch_clock"):
        return "scan_latch_clock"
    if re.match(r"^(clkbuf|clkload|cts|clone_clk|delaybuf)", name):
        return "tree"
    return "other"


class Tree:
    def __init__(self, corner, prefix="clock"):
        folder = OUT / corner
        self.cells = {r["cell"]: r for r in rows(folder / f"{prefix}_cells.tsv",
                                                  ("in_late", "in_early", "in_slew", "out_late", "out_early",
                                                   "out_slew", "fanout", "wire_um", "hpwl_um", "x", "y"))}
        self.sinks = rows(folder / f"{prefix}_sinks.tsv", ("late", "early", "slew", "x", "y"))
        self.nets = {r["net"]: r for r in rows(folder / f"{prefix}_nets.tsv", ("fanout", "wire_um", "hpwl_um"))}
        for sink in self.sinks:
            sink["kind"] = sink_kind(sink["master"])
            sink["mid"] = (sink["late"] + sink["early"]) / 2

    def path(self, sink):
        cells = []
        name = sink["parent"]
        while name != "clk":
            if name not in self.cells:
                fail(f"clock cell {name} above {sink['pin']} not found")
            cells.append(self.cells[name])
            name = self.cells[name]["parent"]
        return cells[::-1]

    def of_kind(self, *kinds):
        return [s for s in self.sinks if s["kind"] in kinds]


def stages(tree, sink):
    """Stage rows of a sink's clock path and the delay by part, late arrival."""
    path = tree.path(sink)
    lines = []
    parts = Counter()
    gate_seen = False
    previous = 0.0
    for level, cell in enumerate(path):
        wire = cell["in_late"] - previous
        delay = cell["out_late"] - cell["in_late"]
        if level == 0:
            part = "root buffer"
            parts["port to root"] += wire
        else:
            parts["wire"] += wire
            if cell["master"].startswith("ICG"):
                part = "clock gate"
                gate_seen = True
            elif level == len(path) - 1:
                part = "leaf buffer"
            else:
                part = "buffers after gate" if gate_seen else "buffers before gate"
        parts[part] += delay
        lines.append([level, cell["cell"], cell["master"].replace("_ASAP7_75t", ""), int(cell["fanout"]),
                      ps(cell["wire_um"]), ps(wire), ps(delay), ps(cell["out_late"])])
        previous = cell["out_late"]
    final = sink["late"] - previous
    parts["wire"] += final
    lines.append(["", sink["pin"], sink["master"].replace("_ASAP7_75t", ""), "", "", ps(final), "", ps(sink["late"])])
    return lines, parts, len(path)


PARTS = ["port to root", "root buffer", "buffers before gate", "clock gate", "buffers after gate",
         "leaf buffer", "wire"]


def histogram(values, step=10.0, width=50):
    low = step * int(min(values) // step)
    counts = Counter(int((v - low) // step) for v in values)
    top = max(counts.values())
    lines = []
    for index in range(max(counts) + 1):
        count = counts.get(index, 0)
        bar = "#" * max(1 if count else 0, round(width * count / top))
        lines.append(f"  {low + index * step:6.0f} to {low + (index + 1) * step:6.0f} ps  {count:6d}  {bar}")
    return "\n".join(lines)


def clock_report():
    text = []
    text.append("rob_top clock tree, release 2.0 layout")
    text.append("=" * 38)
    text.append("")
    text.append(para(
        f"Build {BUILD}, func mode, sign-off parasitics of each corner, one corner a session. Arrivals are "
        f"of the rising clock from the clk port, late (max) and early (min), with the derates of the "
        f"constraints (0.95 and 1.05); mid is their mean, as the datasheet counts it."))

    signoff = {c: signoff_facts(BUILD / "signoff/rob_top/timing/func" / c / "sta.tsv") for c in CORNERS}
    bank_signoff = {c: signoff_facts(BUILD / "signoff/rob_bank/timing/func" / c / "sta.tsv") for c in CORNERS}
    trees = {c: Tree(c) for c in CORNERS}
    banks = {c: Tree(c, "bank") for c in CORNERS}
    power = instance_power(BUILD / "signoff/rob_top/power/instances.tsv")

    # ---- Agreement with sign-off
    text.append(agreement(signoff, bank_signoff, trees, banks))

    # ---- Each corner
    summary = {}
    for number, corner in enumerate(CORNERS, start=2):
        tree, bank = trees[corner], banks[corner]
        text.append(title(f"{number}. Clock tree at {corner}"))
        registers = tree.of_kind("register")
        latches = tree.of_kind("latch")
        others = [s for s in tree.sinks if s["kind"] == "other"]
        if others:
            fail(f"clock reaches {len(others)} pins of no known kind at {corner}, such as {others[0]['pin']}")

        # insertion at the top's sinks
        text.append(title(f"{number}.1 Insertion at the top's registers and latches", "-"))
        body = []
        for label, group in (("registers", registers), ("lockup latches", latches),
                             ("tag context SRAMs", tree.of_kind("sram"))):
            for edge in ("late", "early", "mid"):
                low, mean, high = spread([s[edge] for s in group])
                body.append([label if edge == "late" else "", len(group) if edge == "late" else "", edge,
                             ps(low), ps(mean), ps(high), ps(high - low)])
        text.append(table(["Sinks", "Count", "Arrival", "Least (ps)", "Mean (ps)", "Most (ps)", "Spread (ps)"],
                          body, [False, True, False, True, True, True, True]))
        text.append("\nLate arrival at the registers and latches, 10 ps bins:\n")
        text.append(histogram([s["late"] for s in registers + latches]))

        # partitions
        text.append(title(f"{number}.2 Partition clock pins and the partitions' registers", "-"))
        lib = liberty_insertion(BUILD / "rob_bank/views" / f"rob_bank_{corner}.lib")
        bank_regs = [s for s in bank.sinks if s["kind"] == "register"]
        bank_port = rows(OUT / corner / "bank_ports.tsv", ("late", "early", "slew"))[0]
        internal_late = [s["late"] - bank_port["late"] for s in bank_regs]
        internal_early = [s["early"] - bank_port["early"] for s in bank_regs]
        text.append(para(
            f"The internal part is taken from the partition's own layout and sign-off parasitics: "
            f"{len(bank_regs)} registers timed from its clk port, the port driven by the SDC's BUFx4 at "
            f"{bank_port['slew']:.1f} ps slew. The Liberty view's min and max clock_tree_path at the pin's "
            f"slew are listed beside it. The partition's registers (Regs) are the pin's arrival plus the "
            f"internal figure, late with late and early with early."))
        body = []
        bank_totals = {}
        for pin in ("u_bank0/clk", "u_bank1/clk", "u_bank2/clk", "u_bank3/clk"):
            sink = next((s for s in tree.sinks if s["pin"] == pin), None)
            if sink is None:
                fail(f"{pin} not reached by the clock at {corner}")
            levels = len(tree.path(sink))
            lib_min = interpolate(lib["min"], sink["slew"])
            lib_max = interpolate(lib["max"], sink["slew"])
            late = [sink["late"] + v for v in internal_late]
            early = [sink["early"] + v for v in internal_early]
            bank_totals[pin] = (late, early)
            body.append([pin, levels, ps(sink["late"]), ps(sink["early"]), ps(sink["slew"]), ps(lib_min),
                         ps(lib_max), ps(min(late)), ps(statistics.mean(late)), ps(max(late)),
                         ps(statistics.mean(early))])
        text.append(table(["Pin", "Cells", "Late", "Early", "Slew", "Lib min", "Lib max", "Regs late min",
                           "Regs late mean", "Regs late max", "Regs early mean"], body))
        low, mean, high = spread(internal_late)
        elow, emean, ehigh = spread(internal_early)
        text.append("")
        text.append(para(
            f"Internal insertion of rob_bank at {corner}: late {low:.1f} to {high:.1f} ps (mean {mean:.1f}), "
            f"early {elow:.1f} to {ehigh:.1f} ps (mean {emean:.1f}), mid mean {(mean + emean) / 2:.1f} ps. Its "
            f"tree has {len(bank.cells)} cells "
            f"({sum(1 for c in bank.cells.values() if c['master'].startswith('ICG'))} clock gates), and most "
            f"registers are {Counter(len(bank.path(s)) for s in bank_regs).most_common(1)[0][0]} cells from "
            f"its clk port."))

        # where the insertion goes
        text.append(title(f"{number}.3 Where the insertion goes", "-"))
        mean_late = statistics.mean(s["late"] for s in registers)
        typical = min(registers, key=lambda s: (abs(s["late"] - mean_late), s["pin"]))
        latest = max(registers, key=lambda s: (s["late"], s["pin"]))
        earliest = min(registers, key=lambda s: (s["late"], s["pin"]))
        for label, sink in (("typical (nearest the mean late arrival)", typical), ("latest", latest),
                            ("earliest", earliest)):
            lines, parts, levels = stages(tree, sink)
            text.append("")
            text.append(para(f"Path to the {label} register, {sink['pin']} at ({sink['x']:.1f}, "
                             f"{sink['y']:.1f}) um, {levels} cells:"))
            text.append(table(["Level", "Cell", "Master", "Fanout", "Net (um)", "Wire (ps)", "Cell (ps)",
                               "Arrival (ps)"], lines, [True, False, False, True, True, True, True, True]))
            text.append("  " + ", ".join(f"{p} {parts[p]:.1f}" for p in PARTS if parts[p] or p == "wire") + " ps")
        text.append("")
        text.append(para(
            "Wire (ps) is the delay of the net itself, from driver pin to load pin. The load of a long net "
            "shows in its driver's cell delay, so the wires cost more than that column says."))
        totals = defaultdict(list)
        depth = Counter()
        gated = Counter()
        for sink in registers:
            _, parts, levels = stages(tree, sink)
            for part in PARTS:
                totals[part].append(parts[part])
            depth[levels] += 1
            gated[sum(1 for c in tree.path(sink) if c["master"].startswith("ICG"))] += 1
        text.append(f"\nMean over the {len(registers)} top registers, late arrival:\n")
        body = [[part, ps(statistics.mean(totals[part])), ps(100 * statistics.mean(totals[part]) / mean_late)]
                for part in PARTS]
        body.append(["total", ps(mean_late), "100.0"])
        text.append(table(["Part", "Mean (ps)", "Share (%)"], body))
        trunk = common_trunk(tree, registers)
        text.append("")
        text.append(para(
            f"The trunk common to every register ends at {trunk['cell']} ({trunk['x']:.1f}, "
            f"{trunk['y']:.1f}) um, {trunk['out_late']:.1f} ps late, after {trunk_levels(tree, trunk)} cells. "
            f"Registers by number of clock cells from the port: "
            + ", ".join(f"{k} cells {v}" for k, v in sorted(depth.items()))
            + f". Behind a clock gate: {gated.get(1, 0)}, ungated: {gated.get(0, 0)}."))

        # cells by kind and size
        text.append(title(f"{number}.4 Clock cells by kind and size", "-"))
        kinds = Counter()
        masters = sorted({c["master"] for c in tree.cells.values()})
        for cell in tree.cells.values():
            kinds[(cell_origin(cell["cell"], cell["master"]), cell["master"])] += 1
        origins = ["tree", "sram_clock", "scan_latch_clock", "clock gate", "other"]
        body = []
        for origin in origins:
            line = [kinds[(origin, m)] for m in masters]
            if sum(line):
                body.append([origin] + line + [sum(line)])
        body.append(["all"] + [sum(kinds[(o, m)] for o in origins) for m in masters] + [len(tree.cells)])
        text.append(table(["Origin"] + [m.replace("_ASAP7_75t_L", "") for m in masters] + ["Cells"], body))
        leaves = [c for c in tree.cells.values() if any(s["parent"] == c["cell"] for s in registers)]
        wire_total = sum(n["wire_um"] for n in tree.nets.values())
        leaf_nets = {c["net"] for c in leaves}
        leaf_wire = sum(tree.nets[n]["wire_um"] for n in leaf_nets if n in tree.nets)
        chain = [c for c in tree.cells.values() if c["master"].startswith("BUF") and c["fanout"] == 1
                 and c["wire_um"] < 5.0]
        text.append("")
        text.append(para(
            f"Clock wire: {wire_total:.0f} um routed, {leaf_wire:.0f} um of it on the {len(leaf_nets)} nets "
            f"that reach registers. {len(chain)} buffers drive one pin over less than 5 um of wire (pure "
            f"delay), adding {sum(c['out_late'] - c['in_late'] for c in chain):.0f} ps of cell delay in all."))

        # skew
        text.append(title(f"{number}.5 Skew", "-"))
        reg_late = [s["late"] for s in registers]
        reg_early = [s["early"] for s in registers]
        all_bank_late = [v for late, _ in bank_totals.values() for v in late]
        all_bank_mid = [(a + b) / 2 for late, early in bank_totals.values() for a, b in zip(late, early)]
        top_mid = [s["mid"] for s in registers]
        body = [
            ["top registers, late", ps(min(reg_late)), ps(max(reg_late)), ps(max(reg_late) - min(reg_late))],
            ["top registers, early", ps(min(reg_early)), ps(max(reg_early)), ps(max(reg_early) - min(reg_early))],
            ["top registers, mid", ps(min(top_mid)), ps(max(top_mid)), ps(max(top_mid) - min(top_mid))],
            ["bank registers, late", ps(min(all_bank_late)), ps(max(all_bank_late)),
             ps(max(all_bank_late) - min(all_bank_late))],
            ["top and bank registers, mid", ps(min(top_mid + all_bank_mid)), ps(max(top_mid + all_bank_mid)),
             ps(max(top_mid + all_bank_mid) - min(top_mid + all_bank_mid))],
        ]
        text.append(table(["Sinks", "Least (ps)", "Most (ps)", "Spread (ps)"], body, [False, True, True, True]))
        lib_pins = []
        for pin, (late, early) in bank_totals.items():
            sink = next(s for s in tree.sinks if s["pin"] == pin)
            lib_pins.append(sink["mid"] + interpolate(lib["max"], sink["slew"]))
        pin_slews = [next(s for s in tree.sinks if s["pin"] == pin)["slew"] for pin in bank_totals]
        lib_max = statistics.mean(interpolate(lib["max"], slew) for slew in pin_slews)
        lib_min = statistics.mean(interpolate(lib["min"], slew) for slew in pin_slews)
        union = top_mid + all_bank_mid
        with_lib = top_mid + lib_pins
        text.append("")
        text.append(para(
            f"Against the flow's bound of {SKEW_LIMIT:.0f} ps (clock_max_skew): the top registers' mid arrivals "
            f"spread over {max(top_mid) - min(top_mid):.1f} ps, and with the partitions' registers (pin plus "
            f"their own insertion) over {max(union) - min(union):.1f} ps. The means differ by "
            f"{statistics.mean(top_mid) - statistics.mean(all_bank_mid):+.1f} ps (top {statistics.mean(top_mid):.1f}, "
            f"partitions {statistics.mean(all_bank_mid):.1f} ps). The tree builder balanced the partition pins "
            f"against their Liberty view: with the view's max clock_tree_path added to each pin, the figure "
            f"the balance matches best, the partitions sit at {min(lib_pins):.1f} to {max(lib_pins):.1f} ps mid "
            f"and the spread with the top registers is {max(with_lib) - min(with_lib):.1f} ps. At the pins' "
            f"slew the view's max figure is {lib_max:.1f} ps, {lib_max - (mean + emean) / 2:+.1f} ps from the "
            f"partition's own mid insertion, and its min figure, {lib_min:.1f} ps, lies "
            f"{elow - lib_min:.1f} ps under the earliest register's early arrival ({elow:.1f} ps)."))
        text.append(para(
            "The timer's own skew reports follow. With the internal latency a partition pin counts its Liberty "
            "view's min clock_tree_path, and the pairs include the lockup latches, whose clocks are not "
            "balanced on purpose."))
        text.append(skew_excerpt(OUT / corner / "clock_skew.rpt"))

        # slews
        text.append(title(f"{number}.6 The 20 worst clock slews", "-"))
        text.append(para(
            f"Against the {CLOCK_LIMIT:.0f} ps limit of set_max_transition -clock_path, with the cell and net "
            f"that drive the pin. First the sinks' clock pins, with sign-off's figure where its sta.tsv lists "
            f"the pin, then every pin of the clock network, buffer inputs included."))
        text.append(slew_table(tree, tree.sinks, signoff[corner]["slew"]))
        text.append("")
        text.append(slew_table(tree, tree.sinks + list(tree.cells.values()), signoff[corner]["slew"]))
        over = [c for c in tree.cells.values() if c["in_slew"] > CLOCK_LIMIT] + \
            [s for s in tree.sinks if s["slew"] > CLOCK_LIMIT]
        if over:
            names = [c["cell"] + ("/CLK" if c["master"].startswith("ICG") else "/A") if "cell" in c else c["pin"]
                     for c in over]
            listed = need(BUILD / "signoff/rob_top/timing/func" / corner / "max_slew.rpt").read_text()
            seen = [n for n in names if n in listed]
            text.append("")
            text.append(para(
                f"{len(over)} clock pin(s) over the limit at {corner} on sign-off's parasitics in this timer: "
                + ", ".join(f"{n} {c['in_slew'] if 'cell' in c else c['slew']:.1f} ps" for n, c in zip(names, over))
                + f". Sign-off's max_slew.rpt of {corner} lists "
                + (", ".join(seen) if seen else "none of them")
                + "; the project's clock slew check times the same layout on parasitics of its own extraction."))

        summary[corner] = {
            "mean_late": mean_late, "mean_mid": statistics.mean(top_mid), "bank_pin": bank_totals,
            "internal_late": statistics.mean(internal_late), "internal_mid": (mean + emean) / 2,
            "trunk": trunk, "parts": {p: statistics.mean(totals[p]) for p in PARTS}, "chain": chain,
            "wire": wire_total, "leaf_wire": leaf_wire, "leaves": leaves,
            "pins": {p: next(s for s in tree.sinks if s["pin"] == p) for p in bank_totals},
        }

    # ---- Power
    tree = trees["SS"]
    missing = [c for c in tree.cells if c not in power]
    if missing:
        fail(f"{len(missing)} clock cells have no power figure, such as {missing[0]}")
    top_power = sum(power.values())
    text.append(title("4. Clock power"))
    text.append("Per-instance power of sign-off's power run (TT, the bench's sustained workload), in mW.")
    text.append("A buffer's figure holds the switching of the net it drives. The registers' own clock pin")
    text.append("power is inside their internal power and is not split out.\n")
    leaf_names = {c["cell"] for c in summary["SS"]["leaves"]}
    groups = [
        ("leaf buffers (drive registers)", [c for c in tree.cells.values() if c["cell"] in leaf_names]),
        ("upper tree buffers", [c for c in tree.cells.values()
                                if c["cell"] not in leaf_names and not c["master"].startswith("ICG")]),
        ("clock gates", [c for c in tree.cells.values() if c["master"].startswith("ICG")]),
    ]
    body = []
    for label, group in groups:
        total = sum(power[c["cell"]] for c in group)
        body.append([label, len(group), f"{total:.3f}", ps(100 * total / top_power)])
    clock_power = sum(power[c] for c in tree.cells)
    body.append(["clock tree", len(tree.cells), f"{clock_power:.3f}", ps(100 * clock_power / top_power)])
    body.append(["all top instances", len(power), f"{top_power:.3f}", "100.0"])
    text.append(table(["Cells", "Count", "Power (mW)", "Share of top cells (%)"], body))

    text.append(judgement(summary, trees, power, groups))
    text.append(title("Files read"))
    text.extend(sorted(set(READ)))
    (OUT / "clock_tree.txt").write_text("\n".join(text) + "\n")
    print(f"diag: wrote {OUT / 'clock_tree.txt'}")


def slew_table(tree, pins, theirs):
    found = []
    for item in pins:
        if "pin" in item:
            found.append((item["slew"], item["pin"], item["parent"]))
        else:
            found.append((item["in_slew"], item["cell"] + " (input)", item["parent"]))
    found.sort(key=lambda p: (-p[0], p[1]))
    body = []
    for slew, pin, parent in found[:20]:
        if parent == "clk":
            driver, net = "clk port", tree.nets["clk"]
        else:
            driver = tree.cells[parent]["master"].replace("_ASAP7_75t", "")
            net = tree.nets[tree.cells[parent]["net"]]
        body.append([pin, ps(slew), ps(theirs.get(pin)), ps(CLOCK_LIMIT - slew), parent, driver,
                     int(net["fanout"]), ps(net["wire_um"])])
    return table(["Pin", "Slew (ps)", "Sign-off", "Slack", "Driven by", "Master", "Fanout", "Wire (um)"],
                 body, [False, True, True, True, False, False, True, True])


def common_trunk(tree, registers):
    paths = [tree.path(s) for s in registers]
    shared = None
    for level in range(min(len(p) for p in paths)):
        names = {p[level]["cell"] for p in paths}
        if len(names) != 1:
            break
        shared = paths[0][level]
    if shared is None:
        fail("registers share no clock cell")
    return shared


def trunk_levels(tree, cell):
    count = 1
    while cell["parent"] != "clk":
        cell = tree.cells[cell["parent"]]
        count += 1
    return count


def skew_excerpt(path):
    text = need(path).read_text()
    blocks = re.findall(r"Clock clk\n((?:.*\n)*?)-+\n\s*(-?\d+\.\d+) (setup|hold) skew", text)
    if len(blocks) != 4:
        fail(f"expected four skew reports in {path}, found {len(blocks)}")
    lines = []
    for (body, value, kind), label in zip(blocks, ["without", "without", "with", "with"]):
        source = re.search(r"(-?\d+\.\d+) source latency (\S+)", body)
        target = re.search(r"(-?\d+\.\d+) target latency (\S+)", body)
        if not source or not target:
            fail(f"unreadable skew report in {path}")
        lines.append([f"{kind}, {label} internal latency", source.group(2), source.group(1), target.group(2),
                      target.group(1), value])
    return table(["Report", "Source pin", "Latency", "Target pin", "Latency", "Skew (ps)"], lines,
                 [False, False, True, False, True, True])


def read_check(path, keys):
    found = {}
    for line in open(need(path)):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            fail(f"unreadable line in {path}: {line}")
        found[fields[0]] = fields[1:]
    for key in keys:
        if key not in found:
            fail(f"no {key} in {path}")
    return found


def reference_rows(check, reference, corner, label):
    ours = check["reference_ours"]
    theirs = check["reference_signoff"]
    ours_mid = (float(ours[1]) + float(ours[2])) / 2
    theirs_mid = (float(theirs[1]) + float(theirs[2])) / 2
    if reference is None:
        fail(f"no reference line in sign-off's sta.tsv of {label} at {corner}")
    return [corner, label, ours[0], ps(ours_mid, 3), theirs[0], ps(theirs_mid, 3), ps(reference[1], 3),
            ps(theirs_mid - reference[1], 3)]


def agreement(signoff, bank_signoff, trees, banks):
    text = [title("1. Timing set-up against sign-off")]
    text.append("The worst slacks of this set-up are compared below with sign-off's reports of the func mode.")
    text.append("Sign-off's worst setup path is into a lockup latch, whose D path borrows and reads 0.0 ps,")
    text.append("so setup is also compared over the other ends. Report is the worst slack of setup.rpt or")
    text.append("hold.rpt (0.1 ps steps), sta.tsv sign-off's list of every end; the difference is against")
    text.append("the latter.\n")
    body = []
    differences = {}
    for corner in CORNERS:
        ours = read_check(OUT / corner / "timing_check.tsv",
                          ("setup_all", "setup_flops", "hold_all", "reference_ours", "reference_signoff"))
        setup_rpt = worst_slack(BUILD / "signoff/rob_top/timing/func" / corner / "setup.rpt")
        hold_rpt = worst_slack(BUILD / "signoff/rob_top/timing/func" / corner / "hold.rpt")
        facts = signoff[corner]["slack"]
        setup_all = min((s for s in facts if s[0] == "max"), key=lambda s: s[2])
        flops = min((s for s in facts if s[0] == "max" and s[1] != "latch setup"), key=lambda s: s[2])
        hold_all = min((s for s in facts if s[0] == "min"), key=lambda s: s[2])
        for key, label, report, theirs in (
                ("setup_all", "setup, all ends", setup_rpt, setup_all),
                ("setup_flops", "setup, flops and ports", None, flops),
                ("hold_all", "hold, all ends", hold_rpt, hold_all)):
            value = float(ours[key][0])
            differences[(corner, key)] = value - theirs[2]
            body.append([corner, label, ps(value, 3), "" if report is None else ps(report[0], 1), ps(theirs[2], 3),
                         ps(value - theirs[2], 3), ours[key][1], theirs[3]])
    text.append(table(["Corner", "Check", "Ours (ps)", "Report", "sta.tsv", "Difference", "Our end",
                       "Sign-off's end"], body, [False, False, True, True, True, True, False, False]))

    text.append("\nThe clock arrivals at the registers and latches are compared below with sign-off's figure")
    text.append("(the mid arrival of its sta.tsv sink lines), for the top and for the partition's own session")
    text.append("that gives its internal insertion. Differences are ours less sign-off's, in ps.\n")
    body = []
    arrival = {}
    for corner in CORNERS:
        for label, tree, theirs in (("rob_top registers and latches", trees[corner], signoff[corner]["sink"]),
                                    ("rob_bank registers and latches", banks[corner], bank_signoff[corner]["sink"])):
            ours = {s["pin"]: s["mid"] for s in tree.sinks if s["pin"] in theirs}
            missing = [p for p in theirs if p not in ours]
            if missing:
                fail(f"{len(missing)} sign-off sinks of {corner} not reached by the walk, such as {missing[0]}")
            low, mean, high = spread([ours[p] - theirs[p] for p in ours])
            arrival[(corner, label[:8])] = mean
            body.append([corner, label, len(ours), ps(low, 3), ps(mean, 3), ps(high, 3)])
    text.append(table(["Corner", "Sinks", "Count", "Least", "Mean", "Most"], body,
                      [False, False, True, True, True, True]))

    text.append("\nThe port budgets count from the register nearest the mean clock arrival. Both registers,")
    text.append("this session's pick and sign-off's, are timed here; mid arrivals in ps:\n")
    body = []
    bank_checks = {}
    for corner in CORNERS:
        check = read_check(OUT / corner / "timing_check.tsv", ("reference_ours", "reference_signoff"))
        body.append(reference_rows(check, signoff[corner]["reference"], corner, "rob_top"))
        bank_checks[corner] = read_check(OUT / corner / "bank_timing_check.tsv",
                                         ("setup_all", "hold_all", "reference_ours", "reference_signoff"))
        body.append(reference_rows(bank_checks[corner], bank_signoff[corner]["reference"], corner, "rob_bank"))
    text.append(table(["Corner", "Level", "Our pick", "Here", "Sign-off's pick", "Here", "In sign-off",
                       "Difference"], body, [False, False, False, True, False, True, True, True]))

    body = []
    for corner in CORNERS:
        for key in ("setup_all", "hold_all"):
            fields = bank_checks[corner][key]
            side = "max" if key == "setup_all" else "min"
            worst = min((s for s in bank_signoff[corner]["slack"] if s[0] == side), key=lambda s: s[2])
            differences[(corner, "bank_" + key)] = float(fields[0]) - worst[2]
            body.append([corner, key.replace("_all", ""), ps(float(fields[0]), 3), ps(worst[2], 3),
                         ps(float(fields[0]) - worst[2], 3), fields[1], worst[3]])
    text.append("\nThe partition's own session against its sign-off:\n")
    text.append(table(["Corner", "Check", "Ours (ps)", "Sign-off (ps)", "Difference", "Our end", "Sign-off's end"],
                      body, [False, False, True, True, True, False, False]))

    hold = max(abs(differences[(c, "hold_all")]) for c in CORNERS)
    setup = max(abs(differences[(c, "setup_flops")]) for c in CORNERS)
    summary = f"""Hold agrees with sign-off within {hold:.3f} ps at both corners, and setup over flops and ports
within {setup:.3f} ps. The setup difference comes from the clock, not from the set-up: this
timer puts the top's register clocks {arrival[("SS", "rob_top ")]:.3f} ps (SS) and
{arrival[("FF", "rob_top ")]:.3f} ps (FF) later on average than sign-off, and the input budgets
count from a register's clock, so the register port's input paths, the closest at SS, lose about
as much. The two sessions pick different reference registers, since the SDC helper has a branch
of its own for this tool, but at the top their arrivals differ by hundredths of a picosecond.
Reading sign-off's own copies of the SEQ libraries instead of the platform's changed neither worst
slack at SS.
The latch figure agrees at 0.0 ps.

The partition's session agrees with its sign-off on hold and on every register's clock
arrival, which is all that is taken from it. Its setup differs by
{differences[("SS", "bank_setup_all")]:+.1f} ps at SS and {differences[("FF", "bank_setup_all")]:+.1f} ps at FF.
At FF the end is an output port, and the reference register of the output budgets is not the
one sign-off picks (table above), so the clock pessimism removed differs as well. At SS the
worst path here starts at {bank_checks["SS"]["setup_all"][2]} and reads
{-differences[("SS", "bank_setup_all")]:.1f} ps under sign-off's worst path to the same end; its cause was not
found, and no partition slack is used in this report.
"""
    for paragraph in summary.strip().split("\n\n"):
        text.append("")
        text.append(para(" ".join(paragraph.split())))
    return "\n".join(text)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(tree, sink, port):
    """Sum of the hops from the port through each clock cell to the sink, in um."""
    points = [port] + [(c["x"], c["y"]) for c in tree.path(sink)] + [(sink["x"], sink["y"])]
    return sum(manhattan(a, b) for a, b in zip(points, points[1:]))


def judgement(summary, trees, power, groups):
    ss, ff = summary["SS"], summary["FF"]
    tree = trees["SS"]
    outline = corner_geometry(need(OUT / "SS" / "outline.tsv"))
    port = outline.ports.get("clk")
    if port is None:
        fail("no clk port in the outline")
    pins = ss["pins"]
    pin_late = statistics.mean(p["late"] for p in pins.values())
    trunk = ss["trunk"]
    registers = tree.of_kind("register")

    # pace of today's tree: the pins are balanced on the farthest one
    lengths = {name: path_length(tree, sink, port) for name, sink in pins.items()}
    straight = {name: manhattan(port, (sink["x"], sink["y"])) for name, sink in pins.items()}
    farthest = max(straight, key=straight.get)
    pace = pins[farthest]["late"] / straight[farthest]
    local = ss["parts"]["clock gate"] + ss["parts"]["buffers after gate"] + ss["parts"]["leaf buffer"]
    offset = ss["mean_late"] - pin_late - ss["internal_late"]

    # candidate ports and partition pin sides
    banks = {n: outline.macros[n] for n in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")}
    channel_x = (banks["u_bank2"][2] + banks["u_bank3"][0]) / 2
    channel_y = (banks["u_bank2"][3] + banks["u_bank0"][1]) / 2
    width = max(x for x, _ in outline.die)
    height = max(y for _, y in outline.die)
    ports = [("as now, foot of the column", port), ("bottom edge, under the column channel", (channel_x, 0.0)),
             ("top edge, over the column channel", (channel_x, height)),
             ("right edge, at the row channel", (width, channel_y))]
    sides = [("right edge, as now", {n: (pins[n + "/clk"]["x"], pins[n + "/clk"]["y"]) for n in banks}),
             ("left edge, middle", {n: (box[0], (box[1] + box[3]) / 2) for n, box in banks.items()})]
    body = []
    options = []
    for port_label, place in ports:
        for side_label, points in sides:
            reach = max(manhattan(place, point) for point in points.values())
            far = max(registers, key=lambda s: manhattan(place, (s["x"], s["y"])))
            far_time = pace * manhattan(place, (far["x"], far["y"])) + local
            pin_time = pace * reach
            balance = max(pin_time + ss["internal_late"] + offset, far_time)
            options.append((ss["mean_late"] - balance, port_label, side_label, pin_time, balance))
            body.append([port_label, side_label, ps(reach, 0), ps(pin_time, 0),
                         ps(manhattan(place, (far["x"], far["y"])), 0), ps(far_time, 0), ps(balance, 0),
                         ps(ss["mean_late"] - balance, 0)])
    options.sort(reverse=True)
    saving, best_port, best_side, best_pin, best_balance = options[0]
    ff_ratio = ff["mean_late"] / ss["mean_late"]

    # derate pessimism between top and bank registers
    top_spread = statistics.mean(s["late"] - s["early"] for s in registers)
    bank_spread = statistics.mean(a - b for late, early in ss["bank_pin"].values() for a, b in zip(late, early))
    trunk_spread = trunk["out_late"] - trunk["out_early"]
    pessimism = (top_spread + bank_spread) / 2 - trunk_spread

    upper = groups[1][1]
    upper_power = sum(power[c["cell"]] for c in upper)
    upper_wire = ss["wire"] - ss["leaf_wire"]
    share = max(0.0, 1.0 - best_pin / pin_late)
    x4 = [c for c in upper if c["master"].startswith("BUFx4") and c["wire_um"] > 50]
    on_pins = {c["cell"] for sink in pins.values() for c in tree.path(sink)}
    x4_pins = [c for c in x4 if c["cell"] in on_pins]
    x12 = [c for c in upper if c["master"].startswith("BUFx12") and c["wire_um"] > 50]
    x4_delay = statistics.mean(c["out_late"] - c["in_late"] for c in x4) if x4 else 0.0
    x12_delay = statistics.mean(c["out_late"] - c["in_late"] for c in x12) if x12 else 0.0
    same_port = [o for o in options if o[1] == best_port and o[2] != best_side]
    pins_only = [o for o in options if o[1] == ports[0][0] and o[2] != sides[0][0]]
    far_x4 = [c for c in tree.path(pins[farthest]) if c["master"].startswith("BUFx4") and c["wire_um"] > 50]

    lines = [title("5. Judgement")]
    lines.append(para(
        f"The top's registers sit at {ss['mean_mid']:.0f} ps mid ({ss['mean_late']:.0f} ps late) at SS and "
        f"{ff['mean_mid']:.0f} ps mid at FF. The insertion is set by balance, not by the size of the top's own "
        f"tree. The tree builder balances the top registers against the partitions' registers, which the "
        f"clock reaches at the partition pin ({pin_late:.0f} ps late on average at SS) plus the partition's own "
        f"insertion ({ss['internal_late']:.0f} ps late, {ss['internal_mid']:.0f} ps mid), and the top registers "
        f"end {offset:+.0f} ps from the partitions' registers on average. Two things make the total: the "
        f"distance from the clk port to the partition pins, and the partition's own insertion, which every "
        f"top register has to match."))
    lines.append(para(
        f"Distance: the clk port stands at the foot of the column ({port[0]:.0f}, {port[1]:.0f}) um and the "
        f"partitions' clk pins on their right edges, those of u_bank1 and u_bank3 on the die's right edge. The "
        f"trunk that every register shares climbs from the port to {trunk['cell']} at ({trunk['x']:.0f}, "
        f"{trunk['y']:.0f}) um over {trunk_levels(tree, trunk)} cells and takes {trunk['out_late']:.0f} ps "
        f"late. The partition pins follow at {min(p['late'] for p in pins.values()):.0f} to "
        f"{max(p['late'] for p in pins.values()):.0f} ps, over clock paths of {min(lengths.values()):.0f} to "
        f"{max(lengths.values()):.0f} um. They are balanced on the farthest, {farthest} at "
        f"{straight[farthest]:.0f} um from the port in a straight line, which makes {pace:.2f} ps per um of "
        f"straight distance, late at SS."))
    lines.append(para(
        f"Balance: after the pins the top registers take another {ss['mean_late'] - pin_late:.0f} ps late on "
        f"average to match the partitions. The tree does it with wire more than with delay cells: only "
        f"{len(ss['chain'])} buffers are pure delay, while {ss['wire']:.0f} um of clock wire is routed, "
        f"{upper_wire:.0f} um of it above the nets that reach registers, so registers next to the port take "
        f"their clock up to the middle of the die and back. The clock gates are not the cause: a gate costs "
        f"{ss['parts']['clock gate']:.0f} ps on average over all registers, and its sub-tree stands in for "
        f"buffers that an ungated register gets instead. Buffer size matters on the way to the partition "
        f"pins only: {len(x4)} of the {len(upper)} upper buffers are BUFx4 driving over 50 um, {len(x4_pins)} "
        f"of them on those paths, and such a stage takes {x4_delay:.0f} ps on average against "
        f"{x12_delay:.0f} ps for a BUFx12 driving over 50 um. The path to {farthest} has {len(far_x4)}, so "
        f"larger buffers there would take about {len(far_x4) * (x4_delay - x12_delay):.0f} ps off the balance "
        f"point and so off every register."))
    lines.append(para(
        "The table below estimates the balance point for other clock ports and partition pin sides at "
        f"today's pace ({pace:.2f} ps/um). Pin is the farthest partition pin's arrival. Far register is the "
        f"top register farthest from the port, reached at the same pace plus the mean gate, after-gate and "
        f"leaf delay ({local:.0f} ps). Balance is the later of the partitions' registers (pin, "
        f"{ss['internal_late']:.0f} ps inside, {offset:+.0f} ps offset) and the far register, late at SS."))
    lines.append(table(["Clock port", "Partition pin", "Farthest pin (um)", "Pin (ps)", "Far register (um)",
                        "Far register (ps)", "Balance (ps)", "Recovered (ps)"], body,
                       [False, False, True, True, True, True, True, True]))
    lines.append("")
    lines.append("What would shorten it in a new layout, largest first:\n")
    lines.append(item(
        f"Clock port, then partition pin side. The best case above, clk on the {best_port} with the "
        f"partition pin on the {best_side}, balances at about {best_balance:.0f} ps against "
        f"{ss['mean_late']:.0f} ps: about {saving:.0f} ps recovered late at SS and {saving * ff_ratio:.0f} ps "
        f"at FF. With that port the other pin side would recover {same_port[0][0]:.0f} ps, and the pins "
        f"moved alone, the port left where it is, {pins_only[0][0]:.0f} ps. The upper "
        f"tree ({len(upper)} buffers, {upper_wire:.0f} um, {upper_power:.2f} mW at TT) would shrink roughly "
        f"with the pin arrival, by about {100 * share:.0f}%: some {round(len(upper) * share)} buffers and "
        f"{upper_power * share:.2f} mW. The link controller must then meet the same mean arrival from its "
        f"side of the chip's tree."))
    lines.append(item(
        f"Partition insertion. The partition's own {ss['internal_mid']:.0f} ps (mid, SS) is added in full to "
        f"every top register, and each ps taken out of it inside the partition is a ps off every top "
        f"register. How much a rebuild of the partition's tree could take out was not estimated."))
    lines.append(item(
        f"Derates. The top and the partitions share only the trunk, so the derates' 5% on the rest is "
        f"pessimism on every path between them: about {pessimism:.0f} ps of setup and of hold at SS today "
        f"(half the late-early spread of each side, {top_spread:.0f} and {bank_spread:.0f} ps, less the "
        f"trunk's {trunk_spread:.0f} ps). It shrinks with the insertion after the trunk, by roughly "
        f"{pessimism * saving / (ss['mean_late'] - trunk['out_late']):.0f} ps for the best case above."))
    lines.append(item(
        f"Clock gates recover little while the balance point stays where it is. The top's "
        f"clock tree draws {sum(power[c] for c in tree.cells):.2f} mW of the top cells' "
        f"{sum(power.values()):.1f} mW at TT, {sum(power[c['cell']] for c in groups[0][1]):.2f} mW of it in "
        f"the leaf buffers, which stay."))
    lines.append("")
    lines.append(para(
        "These are estimates from today's tree: its pace is assumed to hold for a new tree, which a "
        "central port would let use shorter and straighter paths, and the top registers are assumed to keep "
        "their present offset from the partitions' registers."))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", choices=("clock", "repair"))
    args = parser.parse_args()
    if not OUT.is_dir():
        fail(f"no output folder {OUT}")
    if args.only in (None, "clock"):
        clock_report()
    if args.only in (None, "repair"):
        READ.clear()
        repair_report()


if __name__ == "__main__":
    main()
