#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# diag_power.py : rob_top power by origin, unit and threshold
# ----------------------------------------------------------------------------
"""Usage: scripts/diag_power.py

Splits the TT power of rob_top's sign-off run into clock network, registers,
logic, pads, repair cells, SRAMs and partitions, and writes the tables to
DIAG_OUT/power.txt. It reads sign-off's runs under DIAG_BUILD (default build)
and the tables that scripts/diag_power.tcl wrote to DIAG_OUT (default
build/diag/power). Fails on a missing file, on a rerun that differs from
sign-off's and on totals that do not add up.
"""

import gzip
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np
import pandas as pd

VOLTAGE = 0.7
HOLD_MARGIN = 0.005
EARLY_DERATE = 0.95
CORNERS = ("SS", "TT", "FF")
PAD_SLEW_PS = {"SS": 25.0, "TT": 15.0, "FF": 10.0}
LINES = []


def fail(text):
    print(f"FAIL  diag_power  {text}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no file {path}")
    print(f"read  {path}")
    return path


def emit(text=""):
    LINES.append(text)


def title(text):
    emit()
    emit(text)
    emit("=" * len(text))


def mw(watts):
    return watts * 1e3


def share(part, whole):
    return f"{100 * part / whole:>7.1f}%"


# ---- Cell groups -----------------------------------------------------------
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts|clone_clk|delaybuf|sram_clock|scan_latch_clock)")
NAME_GROUPS = [
    ("spares", re.compile(r"^spare_")),
    ("timing round", re.compile(r"^eco_")),
    ("scan cells", re.compile(r"^scan_")),
    ("hold pads", re.compile(r"^hold\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|gate_clone|clone)\d+$")),
    ("design repair", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire|input|output)\d+$")),
]
REMOVABLE_REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|fanout|wire)\d+$")
UNIT = re.compile(r"^(u_\w+|g_\w+\[\d+\])\.")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOUR_NAMES = {"L": "LVT (_L)", "SL": "SLVT (_SL)", "R": "RVT (_R)"}


def group_of(name, cell):
    if cell == "rob_bank":
        return "partitions"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_TREE.match(name):
        return "clock tree cells"
    if cell.startswith("ICG"):
        return "clock gates"
    for label, rule in NAME_GROUPS:
        if rule.match(name):
            return label
    return "registers" if SEQUENTIAL.match(cell) else "logic"


def flavour(cell):
    match = FLAVOUR.search(cell)
    return FLAVOUR_NAMES[match.group(1)] if match else "none"


# ---- Liberty ---------------------------------------------------------------
def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_text(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def pin_text(cell, pin):
    start = cell.find(f"pin ({pin})")
    if start < 0:
        return None
    end = cell.find("\n    pin (", start + 10)
    return cell[start:end if end > 0 else len(cell)]


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def pin_capacitance(cell, pin):
    text = pin_text(cell, pin)
    match = re.search(r"\n\s*capacitance : ([\d.eE+-]+);", text or "")
    if match is None:
        fail(f"no capacitance of pin {pin}")
    return float(match.group(1))


def delay(cell, slew, load):
    """Mean of cell_rise and cell_fall of pin Y at slew (ps) and load (fF),
    clamped to the table, which puts light loads a little slow."""
    text = pin_text(cell, "Y")
    values = []
    for edge in ("cell_rise", "cell_fall"):
        match = re.search(edge + r" \(\w+\) \{(.*?)\}", text or "", re.S)
        if match is None:
            fail(f"no {edge} table")
        body = match.group(1)
        slews = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
        loads = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
        table = np.array(numbers(re.search(r"values \((.*?)\);", body, re.S).group(1))).reshape(len(slews), len(loads))
        by_slew = [np.interp(load, loads, row) for row in table]
        values.append(np.interp(slew, slews, by_slew))
    return sum(values) / 2


def clock_pin_energy(cell, slew, supplies):
    """Energy (fJ) of one clock transition from the CLK pin's power tables,
    every when state weighted alike."""
    text = pin_text(cell, "CLK")
    total = 0.0
    states = 0
    for match in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", text, re.S):
        body = match.group(1)
        if re.search(r"related_pg_pin : (\w+);", body).group(1) not in supplies:
            continue
        states += 1
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r" \((\w+)\) \{(.*?)\}", body, re.S)
            values = numbers(re.search(r"values \((.*?)\);", found.group(2), re.S).group(1))
            index = re.search(r'index_1 \("([^"]*)"\)', found.group(2))
            total += np.interp(slew, numbers(index.group(1)), values) if index else values[0]
    return total / (states / len(supplies)) / 2


def main():
    build = Path(os.environ.get("DIAG_BUILD", "build"))
    out = Path(os.environ.get("DIAG_OUT", "build/diag/power"))
    top_run = build / "signoff/rob_top"
    bank_run = build / "signoff/rob_bank"

    # ---- Inputs ------------------------------------------------------------
    signoff = pd.read_csv(need(top_run / "power/instances.tsv"), sep="\t")
    rerun = pd.read_csv(need(out / "instances.tsv"), sep="\t")
    clock_pins = pd.read_csv(need(out / "clock_pins.tsv"), sep="\t").set_index("instance")
    nets = pd.read_csv(need(out / "nets.tsv"), sep="\t", keep_default_na=False)
    pins = pd.read_csv(need(out / "pins.tsv"), sep="\t", keep_default_na=False)
    bank = pd.read_csv(need(bank_run / "power/instances.tsv"), sep="\t")
    top_report = json.loads(need(top_run / "report.json").read_text())["figures"]
    bank_report = json.loads(need(bank_run / "report.json").read_text())["figures"]
    power_script = need(top_run / "power/power.tcl").read_text()
    bank_script = need(bank_run / "power/power.tcl").read_text()
    final_def = need(build / "rob_top/final.def")
    route_def = need(build / "rob_top/route.def")
    top_activity = need(top_run / "activity/activity.tcl").read_text()
    bank_activity = need(bank_run / "activity/activity.tcl").read_text()
    sta_files = {(mode, corner): need(top_run / f"timing/{mode}/{corner}/sta.tsv")
                 for mode in ("func", "shift") for corner in CORNERS}
    timing = {(corner, database): need(out / f"timing_{corner}_{database}.tsv")
              for corner in ("SS", "FF") for database in ("layout", "signoff")}

    def library_list(script):
        found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
        if found is None:
            fail("no ::so::libs in power.tcl")
        return re.findall(r'"([^"]+)"', found.group(1))

    top_libs = library_list(power_script)
    bank_libs = library_list(bank_script)
    libraries = {}

    def library(kind, corner):
        key = (kind, corner)
        if key not in libraries:
            tt = next((p for p in top_libs if re.search(rf"_{kind}_TT_", p)), None)
            if tt is None:
                fail(f"no {kind} library at TT in power.tcl")
            libraries[key] = read_liberty(need(tt.replace("_TT_", f"_{corner}_")))
        return libraries[key]

    views = {}

    def cell_view(cell, corner="TT"):
        if (cell, corner) in views:
            return views[cell, corner]
        flavour_kind = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[FLAVOUR.search(cell).group(1)]
        family = "SEQ" if SEQUENTIAL.match(cell) or cell.startswith("ICG") else "INVBUF"
        if family == "INVBUF" and not re.match(r"^(BUF|INV|HB)", cell):
            fail(f"no library family for {cell}")
        text = cell_text(library(f"{family}_{flavour_kind}", corner), cell)
        if text is None:
            fail(f"no cell {cell} in the {family} {flavour_kind} {corner} library")
        views[cell, corner] = text
        return text

    def activities(text, prefix=""):
        found = {}
        for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', text, re.M):
            name = match.group(1).replace("\\", "")
            if name.startswith(prefix):
                found[name[len(prefix):]] = (float(match.group(2)), float(match.group(3)))
        if not found:
            fail(f"no activity for {prefix or 'the design'}")
        return found

    top_density = activities(top_activity)

    # ---- Rerun against sign-off --------------------------------------------
    columns = ["internal_w", "switching_w", "leakage_w"]
    joined = signoff.merge(rerun, on=["instance", "cell"], suffixes=("", "_rerun"), how="outer", indicator=True)
    if (joined["_merge"] != "both").any():
        fail(f"rerun and sign-off differ in {int((joined['_merge'] != 'both').sum())} instances")
    worst = max((joined[c] - joined[c + "_rerun"]).abs().max() for c in columns)
    if worst > 1e-12:
        fail(f"rerun differs from sign-off's instances.tsv by up to {worst:.3e} W in one instance")

    table = signoff.copy()
    table["group"] = [group_of(n, c) for n, c in zip(table.instance, table.cell)]
    table["sequential"] = table.cell.str.match(SEQUENTIAL)
    table["total_w"] = table[columns].sum(axis=1)
    missing = set(table[table.sequential].instance) - set(clock_pins.index)
    if missing:
        fail(f"{len(missing)} registers lack a clock-pin figure, e.g. {sorted(missing)[0]}")
    table["clock_pin_w"] = table.instance.map(clock_pins.clock_internal_w).fillna(0.0)
    if (table.clock_pin_w > table.internal_w * (1 + 1e-5)).any():
        fail("a clock-pin figure exceeds the register's internal power")

    # ---- Totals ------------------------------------------------------------
    cells_w = table[columns].sum().sum()
    banks = table[table.group == "partitions"]
    if len(banks) != 4 or banks.total_w.abs().sum() > 0:
        fail(f"expected four rob_bank instances without power in the top run, found {len(banks)}")
    bank_mw = bank_report["power_mw"]
    total_mw = top_report["power_mw"]
    srams = table[table.group == "SRAMs"]
    macro_mw = total_mw - mw(cells_w) - 4 * bank_mw
    bank["group"] = [group_of(n, c) for n, c in zip(bank.instance, bank.cell)]
    bank["total_w"] = bank[columns].sum(axis=1)
    bank_srams = bank[bank.group == "SRAMs"]
    bank_macro_mw = bank_mw - mw(bank[columns].sum().sum())
    for figure, value in (("internal_power_mw", table.internal_w.sum()), ("switching_power_mw", table.switching_w.sum()),
                          ("leakage_power_mw", table.leakage_w.sum())):
        if abs(top_report[figure] - mw(value)) > 1e-6:
            fail(f"{figure} of report.json differs from instances.tsv")
    own = table[table.group != "partitions"]
    own_mw = mw(cells_w) + macro_mw

    # The remainders must be the SRAM figures of the sign-off configuration
    for config, frame, remainder in (("rob_top", srams, macro_mw), ("rob_bank", bank_srams, bank_macro_mw)):
        figures = tomllib.loads(need(Path("signoff") / f"{config}.toml").read_text())["power"].get("macro_mw", {})
        expected = sum(figures.get(cell, 0.0) for cell in frame.cell)
        if abs(expected - remainder) > 1e-6:
            fail(f"{config}: {remainder:.4f} mW beyond the instances, against {expected:.4f} mW of power.macro_mw")

    title("rob_top power at TT, sustained workload")
    emit(f"Build: {build}")
    emit()
    emit(f"Sign-off's total is {total_mw:.2f} mW. A rerun of power.tcl on its own inputs matches every one of the "
         f"{len(table):,} instances")
    emit("of instances.tsv exactly. The top run gives each rob_bank 0 W, since its Liberty view holds no power, "
         "and sign-off adds")
    emit(f"the partition's own run ({bank_mw:.2f} mW) four times. It also adds {macro_mw:.2f} mW for the top's "
         f"{len(srams)} SRAMs ({macro_mw / len(srams):.2f} mW each, power.macro_mw")
    emit("of the sign-off configuration) on top of their Liberty power, and the partition's run does the same for "
         f"its SRAMs ({bank_macro_mw:.2f} mW).")
    emit()
    parts = [
        ("top standard cells", mw(cells_w - srams.total_w.sum())),
        ("top SRAMs, Liberty", mw(srams.total_w.sum())),
        ("top SRAMs, power.macro_mw", macro_mw),
        ("partition standard cells, 4x", 4 * (bank_mw - bank_macro_mw - mw(bank_srams.total_w.sum()))),
        ("partition SRAMs, Liberty, 4x", 4 * mw(bank_srams.total_w.sum())),
        ("partition SRAMs, power.macro_mw, 4x", 4 * bank_macro_mw),
    ]
    emit(f"{'Part':<38}{'mW':>9}{'Share':>8}")
    for label, value in parts:
        emit(f"{label:<38}{value:>9.2f}{share(value, total_mw)}")
    emit(f"{'total':<38}{sum(v for _, v in parts):>9.2f}")
    if abs(sum(v for _, v in parts) - total_mw) > 1e-6:
        fail("parts do not add up to sign-off's total")
    sram_mw = parts[1][1] + parts[2][1] + parts[4][1] + parts[5][1]
    emit(f"SRAM figures make {sram_mw:.1f} mW ({100 * sram_mw / total_mw:.0f}%) of the total, and the fixed "
         f"power.macro_mw figures alone {parts[2][1] + parts[5][1]:.1f} mW.")

    # ---- Groups ------------------------------------------------------------
    title("A1. Top's own power by group")
    emit("Register clock pins hold what is left of each flop's and latch's internal power when every pin but CLK "
         "is set to zero")
    emit("transitions (duties kept) and the power is recomputed with OpenSTA on power.tcl's inputs. Clock-net "
         "switching stays with")
    emit(f"the clock cells that drive the nets. Shares are of the top's own {own_mw:.2f} mW and of the chip's "
         f"{total_mw:.2f} mW.")
    emit()
    rows = [("-- clock network", None)]
    for label, frame, internal in [
        ("clock tree cells", own[own.group == "clock tree cells"], None),
        ("clock gates (ICG)", own[own.group == "clock gates"], None),
        ("register clock pins", own[own.sequential], own[own.sequential].clock_pin_w.sum()),
    ]:
        if internal is None:
            rows.append((label, (len(frame), frame.internal_w.sum(), frame.switching_w.sum(), frame.leakage_w.sum())))
        else:
            rows.append((label, (len(frame), internal, 0.0, 0.0)))
    rows.append(("-- other", None))
    names = {"registers": "registers less clock pins", "logic": "logic from synthesis",
             "scan cells": "scan cells less clock pins", "SRAMs": "SRAMs fakeram7_256x34, Liberty",
             "physical": "fill, decap and taps"}
    for label in ("registers", "logic", "hold pads", "timing repair", "design repair", "timing round",
                  "scan cells", "spares", "SRAMs", "physical"):
        frame = own[own.group == label]
        rows.append((names.get(label, label), (len(frame), frame.internal_w.sum() - frame.clock_pin_w.sum(),
                                               frame.switching_w.sum(), frame.leakage_w.sum())))
    rows.append(("SRAMs, power.macro_mw", (len(srams), None, None, macro_mw / 1e3)))

    header = f"{'Group':<32}{'Cells':>8}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Total':>9}{'Own':>8}{'Chip':>8}"
    emit(header)
    emit("-" * len(header))
    summed = 0.0
    clock_mw = 0.0
    for label, values in rows:
        if values is None:
            emit(label)
            continue
        count, internal, switching, fixed = values
        if internal is None:
            total = mw(fixed)
            summed += total
            emit(f"{label:<32}{count:>8,}{'-':>10}{'-':>11}{'-':>9}{total:>9.3f}{share(total, own_mw)}{share(total, total_mw)}")
            continue
        leakage = fixed
        total = mw(internal + switching + leakage)
        summed += total
        if label in ("clock tree cells", "clock gates (ICG)", "register clock pins"):
            clock_mw += total
        emit(f"{label:<32}{count:>8,}{mw(internal):>10.3f}{mw(switching):>11.3f}{mw(leakage):>9.3f}{total:>9.3f}"
             f"{share(total, own_mw)}{share(total, total_mw)}")
    emit("-" * len(header))
    emit(f"{'top own power':<32}{len(own):>8,}{'':>30}{summed:>9.3f}{share(summed, own_mw)}{share(summed, total_mw)}")
    emit(f"{'of which clock network':<32}{'':>38}{clock_mw:>9.3f}{share(clock_mw, own_mw)}{share(clock_mw, total_mw)}")
    if abs(summed - own_mw) > 1e-6:
        fail(f"groups sum to {summed:.4f} mW against {own_mw:.4f} mW")
    if own[own.group == "physical"].total_w.abs().sum() > 0:
        fail("fill, decap or tap cells carry power")
    emit()
    emit(f"Sign-off's own split counts {top_report['clock_power_mw']:.3f} mW as clock (the clock cells alone), "
         f"{top_report['sequential_power_mw']:.3f} mW as sequential")
    emit(f"(registers with their clock pins) and {top_report['combinational_power_mw']:.3f} mW as combinational.")

    emit()
    emit("The partitions, in the top run and in the partition's own sign-off run (activity of its own bench):")
    emit()
    emit(f"{'Instance':<12}{'Top run mW':>12}{'Own: internal':>15}{'switching':>11}{'leakage':>9}"
         f"{'macro_mw':>10}{'total':>9}")
    for name in sorted(banks.instance) + ["four banks"]:
        scale = 4 if name == "four banks" else 1
        emit(f"{name:<12}{0.0:>12.3f}{scale * mw(bank.internal_w.sum()):>15.3f}{scale * mw(bank.switching_w.sum()):>11.3f}"
             f"{scale * mw(bank.leakage_w.sum()):>9.3f}{scale * bank_macro_mw:>10.3f}{scale * bank_mw:>9.3f}")
    emit()
    emit("One partition's own run by the same groups (its registers still include their clock pins):")
    emit()
    emit(f"{'Group':<32}{'Cells':>8}{'Total mW':>10}{'Share':>8}")
    for label, frame in sorted(bank.groupby("group"), key=lambda item: -item[1].total_w.sum()):
        if label != "physical":
            emit(f"{label:<32}{len(frame):>8,}{mw(frame.total_w.sum()):>10.3f}{share(mw(frame.total_w.sum()), bank_mw)}")
    emit(f"{'SRAMs, power.macro_mw':<32}{'':>8}{bank_macro_mw:>10.3f}{share(bank_macro_mw, bank_mw)}")

    bank_ports = activities(bank_activity)
    connected = [p for p in pins[pins.instance == "u_bank0"].pin.unique() if p in bank_ports]
    if not connected:
        fail("no bank pin found in the partition's activity")
    emit()
    emit(f"Transitions per ns summed over the {len(connected)} connected bank pins, against the partition's bench "
         "that sets the figure:")
    emit(f"  partition bench {sum(bank_ports[p][0] for p in connected) / 1e9:8.1f}")
    for name in sorted(banks.instance):
        lacking = [p for p in connected if f"{name}.{p}" not in top_density]
        if lacking:
            fail(f"no top activity for {name}.{lacking[0]}")
        emit(f"  {name} at top   {sum(top_density[f'{name}.{p}'][0] for p in connected) / 1e9:8.1f}")

    # ---- Connectivity ------------------------------------------------------
    cell_of = dict(zip(table.instance, table.cell))
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for instance, pin, direction, net in zip(pins.instance, pins.pin, pins.direction, pins.net):
        if instance == "port":
            if direction == "INPUT":
                drivers[net] = ("port", pin)
            else:
                loads[net].append(("port", pin))
        elif direction == "OUTPUT":
            drivers[net] = (instance, pin)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin))
            inputs[instance].append((pin, net))
    unknown = set(pins.instance) - set(cell_of) - {"port"}
    if unknown:
        fail(f"{len(unknown)} connected instances missing from instances.tsv, e.g. {sorted(unknown)[0]}")

    def load_cells(instance):
        return [cell for net in outputs[instance] for cell, _ in loads[net]]

    def driver_cells(instance):
        return [drivers[net][0] for _, net in inputs[instance] if net in drivers]

    # ---- Clock network -----------------------------------------------------
    title("A2. Clock network")
    tree = own[own.group.isin(["clock tree cells", "clock gates"])].copy()

    def kind(name, cell):
        if cell.startswith("ICG"):
            return "clock gates"
        if name.startswith("sram_clock"):
            return "SRAM clock buffers"
        if name.startswith("scan_latch_clock"):
            return "lockup latch clock buffers"
        gated = "gated " if re.search(r"__\d+_$", name) else ""
        return gated + ("leaf buffers" if name.startswith("clkbuf_leaf") else "trunk buffers")

    tree["kind"] = [kind(n, c) for n, c in zip(tree.instance, tree.cell)]
    clock_cells = set(tree.instance)
    level = {}
    frontier = [(cell, 1) for cell, _ in loads["clk"] if cell in clock_cells]
    while frontier:
        cell, depth = frontier.pop()
        if level.get(cell, 0) >= depth:
            continue
        level[cell] = depth
        frontier.extend((other, depth + 1) for other in load_cells(cell) if other in clock_cells)
    if set(level) != clock_cells:
        fail(f"{len(clock_cells - set(level))} clock cells not reached from the clk port")
    sink_depth = []
    for cell in clock_cells:
        for net in outputs[cell]:
            for other, pin in loads[net]:
                if other in clock_pins.index and pin == "CLK":
                    sink_depth.append(level[cell])
    port = re.search(r"^\s*- clk \+ NET clk .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", final_def.read_text(), re.M | re.S)
    if port is None:
        fail(f"no clk pin in {final_def}")
    root = [cell for cell, _ in loads["clk"]]
    emit(f"The clk port stands at ({int(port.group(1)) / 1000:.1f}, {int(port.group(2)) / 1000:.1f}) um and feeds "
         f"{', '.join(root)}.")
    emit(f"Clock cells by place in the tree (gated = below an ICG). Register clock pins sit {min(sink_depth)} to "
         f"{max(sink_depth)} cells below the clk port,")
    emit(f"{np.median(sink_depth):.0f} at the median; the mean clock arrival at the registers is "
         f"{1000 * top_report['clock_arrival_clk_func_SS_ns']:.0f} ps at SS and "
         f"{1000 * top_report['clock_arrival_clk_func_TT_ns']:.0f} ps at TT.")
    emit()
    emit(f"{'Kind':<30}{'Cells':>7}{'Levels':>9}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Total':>9}")
    for label, frame in tree.groupby("kind"):
        depths = [level[c] for c in frame.instance]
        emit(f"{label:<30}{len(frame):>7}{min(depths):>4}-{max(depths):<4}{mw(frame.internal_w.sum()):>10.3f}"
             f"{mw(frame.switching_w.sum()):>11.3f}{mw(frame.leakage_w.sum()):>9.3f}{mw(frame.total_w.sum()):>9.3f}")
    emit("Cell types: " + ", ".join(f"{c} {n}" for c, n in tree.cell.value_counts().items()) + ".")

    seq = own[own.sequential].copy()
    seq["density"] = seq.instance.map(clock_pins.clock_density)
    seq["slew_ns"] = seq.instance.map(clock_pins.clock_slew_ns)
    full = 0.99 * seq.density.max()
    seq["clocking"] = np.where(seq.density >= full, "every cycle", np.where(seq.density > 0, "gated clock", "never"))
    emit()
    emit("Register clock pins by the activity of their clock:")
    emit()
    emit(f"{'Clock':<14}{'Registers':>10}{'Edges/ns':>10}{'Clock pins mW':>15}{'Slew ps':>9}  Units")
    for label, frame in seq.groupby("clocking"):
        units = Counter(UNIT.match(n).group(1) if UNIT.match(n) else "other" for n in frame.instance)
        emit(f"{label:<14}{len(frame):>10,}{frame.density.mean() / 1e9:>10.2f}{mw(frame.clock_pin_w.sum()):>15.3f}"
             f"{1000 * frame.slew_ns.mean():>9.1f}  " + ", ".join(f"{u} {n}" for u, n in units.most_common(4)))

    common = seq.cell.value_counts().index[0]
    sample = seq[seq.cell == common]
    view = cell_view(common)
    estimates = {}
    for label, supplies in (("VDD", {"VDD"}), ("VDD and VSS", {"VDD", "VSS"})):
        energy = np.array([clock_pin_energy(view, 1000 * s, supplies) for s in sample.slew_ns])
        estimates[label] = (sample.density * energy * 1e-15).sum()
    emit()
    emit(f"Check on Liberty for the {len(sample):,} {common}: the CLK pin's tables at each annotated slew, every "
         "when state alike,")
    emit(f"give {mw(estimates['VDD']):.3f} mW on the VDD groups and {mw(estimates['VDD and VSS']):.3f} mW on VDD "
         f"and VSS together, against {mw(sample.clock_pin_w.sum()):.3f} mW from the rerun.")

    # ---- SRAM clocking -----------------------------------------------------
    emit()
    emit("The SRAM models charge a fixed energy at every clock edge, enabled or not:")
    emit()
    emit(f"{'SRAM':<40}{'CE duty':>9}{'Internal mW':>13}{'of it clk mW':>14}")
    sram_rows = []
    for run_name, frame, density, libs, scale in (
            ("rob_top", srams, top_density, top_libs, 1),
            ("rob_bank", bank_srams, activities(bank_activity), bank_libs, 4)):
        for row in frame.itertuples():
            models = {p: read_liberty(p).replace(" ", "") for p in libs if re.search(r"macro\d+\.lib$", p)}
            text = next((t for t in models.values() if f"cell({row.cell})" in t), None)
            if text is None:
                fail(f"no model of {row.cell} in power.tcl")
            clock = re.search(r"pin\(clk\)\s*\{.*?internal_power\(\)\{(.*?)\}\s*\}\s*\}", text, re.S)
            if clock is None:
                fail(f"no clock pin power in the model of {row.cell}")
            energy = sum(numbers(v)[0] for v in re.findall(r'values\("([^"]*)"\)', clock.group(1)))
            clk = density[f"{row.instance}.clk"][0]
            enable = density[f"{row.instance}.ce_in"][1]
            clock_w = energy / 2 * 1e-12 * clk
            if clock_w > row.internal_w * 1.001:
                fail(f"clock energy of {row.cell} exceeds its internal power")
            sram_rows.append((scale, clock_w, enable))
            emit(f"{(run_name + ' ' + row.instance):<40}{enable:>9.3f}{mw(row.internal_w):>13.3f}{mw(clock_w):>14.3f}")
    sram_gate_top = sum(c * (1 - e) for s, c, e in sram_rows if s == 1)
    sram_gate_banks = sum(s * c * (1 - e) for s, c, e in sram_rows if s == 4)

    # ---- Net switching -----------------------------------------------------
    nets["switching_w"] = 0.5 * (nets.wire_f + nets.pin_f) * VOLTAGE ** 2 * nets.density
    nets["instance"] = [d.rsplit("/", 1)[0] if "/" in d else "port" for d in nets.driver]
    group_by_instance = dict(zip(table.instance, table.group))
    nets["group"] = ["port" if i == "port" else group_by_instance.get(i, "?") for i in nets.instance]
    if (nets.group == "?").any():
        fail(f"net driver without an instance: {nets[nets.group == '?'].driver.iloc[0]}")
    counted = nets[~nets.group.isin(["partitions", "port"])]
    by_instance = counted.groupby("instance").switching_w.sum()
    error = (by_instance - table.set_index("instance").switching_w.reindex(by_instance.index)).abs().max()
    if error > 1e-9:
        fail(f"net switching 0.5 C V^2 density differs from the instance figures by {error:.3e} W")
    net_density = dict(zip(nets.net, nets.density))

    title("A3. Switching power of clock and data nets")
    emit("Each net counts 0.5 x (wire + pin capacitance) x (0.7 V)^2 x transitions per second, which reproduces "
         "sign-off's switching")
    emit("column driver by driver. Nets driven by the partitions and by ports belong to no instance, so sign-off "
         "counts none of them.")
    emit()
    emit(f"{'Nets':<38}{'Count':>8}{'Wire pF':>9}{'Pin pF':>9}{'mW':>9}{'Share':>8}")
    kinds = {"clock tree cells": "clock nets from clock tree cells", "clock gates": "clock nets from ICGs",
             "partitions": "nets from partitions (not counted)", "port": "nets from input ports (not counted)"}
    nets["kind"] = [kinds.get(g, "data nets") for g in nets.group]
    nets.loc[nets.driver == "clk", "kind"] = "clock port net clk (not counted)"
    counted_w = counted.switching_w.sum()
    for label in ["clock nets from clock tree cells", "clock nets from ICGs", "data nets",
                  "nets from partitions (not counted)", "clock port net clk (not counted)",
                  "nets from input ports (not counted)"]:
        frame = nets[nets.kind == label]
        part = share(frame.switching_w.sum(), counted_w) if "not counted" not in label else ""
        emit(f"{label:<38}{len(frame):>8,}{frame.wire_f.sum() * 1e12:>9.2f}{frame.pin_f.sum() * 1e12:>9.2f}"
             f"{mw(frame.switching_w.sum()):>9.3f}{part:>8}")
    clock_nets = nets[nets.kind == "clock nets from clock tree cells"]
    emit(f"Of the clock nets' switching, the wire takes {share(clock_nets.wire_f.sum(), clock_nets.wire_f.sum() + clock_nets.pin_f.sum()).strip()} "
         "and the pins the rest.")

    # ---- Threshold classes -------------------------------------------------
    title("A4. Leakage by threshold class")
    emit(f"Standard cells only. The SRAMs leak {mw(srams.leakage_w.sum()):.3f} mW at the top and "
         f"{mw(bank_srams.leakage_w.sum()):.3f} mW in each partition.")
    emit()
    emit(f"{'Class':<14}{'Top cells':>10}{'Leak mW':>9}{'Share':>8}{'nW/cell':>9}"
         f"{'Bank cells':>12}{'Leak mW':>9}{'Share':>8}{'nW/cell':>9}")
    std_top = own[~own.group.isin(["SRAMs", "physical"])].copy()
    std_bank = bank[~bank.group.isin(["SRAMs", "physical"])].copy()
    std_top["class"] = std_top.cell.map(flavour)
    std_bank["class"] = std_bank.cell.map(flavour)
    if (std_top["class"] == "none").any() or (std_bank["class"] == "none").any():
        fail("a standard cell without a threshold suffix")
    for label in FLAVOUR_NAMES.values():
        top_frame = std_top[std_top["class"] == label]
        bank_frame = std_bank[std_bank["class"] == label]
        emit(f"{label:<14}{len(top_frame):>10,}{mw(top_frame.leakage_w.sum()):>9.4f}"
             f"{share(top_frame.leakage_w.sum(), std_top.leakage_w.sum())}{1e9 * top_frame.leakage_w.mean():>9.2f}"
             f"{len(bank_frame):>12,}{mw(bank_frame.leakage_w.sum()):>9.4f}"
             f"{share(bank_frame.leakage_w.sum(), std_bank.leakage_w.sum())}{1e9 * bank_frame.leakage_w.mean():>9.2f}")
    emit(f"{'all':<14}{len(std_top):>10,}{mw(std_top.leakage_w.sum()):>9.4f}{'':>17}"
         f"{len(std_bank):>12,}{mw(std_bank.leakage_w.sum()):>9.4f}")

    # ---- Units -------------------------------------------------------------
    # Named cells carry their unit. A flat-named cell takes the units of the
    # named cells its outputs reach, each load pin weighing alike; what ends
    # at a partition or a port goes to the units that feed the cell. Clock
    # cells share by the clock pins below them.
    def terminal(instance):
        if instance == "port":
            return "ports"
        if cell_of.get(instance) == "rob_bank":
            return "partitions"
        if instance.startswith("spare_"):
            return "spares"
        if instance.startswith("scan_") and not instance.startswith("scan_latch_clock"):
            return "scan"
        match = UNIT.match(instance)
        if match:
            return match.group(1)
        if SEQUENTIAL.match(cell_of.get(instance, "")):
            return "rob_top"
        return None

    def solve(start, neighbours, leaf, memo, normalize):
        stack = [(start, False)]
        while stack:
            node, ready = stack.pop()
            if node in memo:
                continue
            items = neighbours(node)
            if not ready:
                stack.append((node, True))
                stack.extend((other, False) for other in items if terminal(other) is None and other not in memo)
                continue
            result = Counter()
            for other in items:
                label = terminal(other)
                if label is not None:
                    result[label] += 1
                else:
                    result.update(memo.get(other, {"loop": 1}))
            if not items:
                result[leaf] += 1
            if normalize:
                total = sum(result.values())
                result = Counter({k: v / total for k, v in result.items()})
            memo[node] = result
        return memo[start]

    forward, backward, sinks = {}, {}, {}
    unit_share = {}
    for instance, group in zip(own.instance, own.group):
        label = terminal(instance)
        if label is not None:
            unit_share[instance] = {label: 1.0}
        elif group == "clock tree cells":
            counts = solve(instance, load_cells, "unloaded", sinks, False)
            unit_share[instance] = {k: v / sum(counts.values()) for k, v in counts.items()}
        else:
            ahead = solve(instance, load_cells, "unloaded", forward, True)
            result = Counter({k: v for k, v in ahead.items() if k not in ("partitions", "ports")})
            rest = ahead.get("partitions", 0) + ahead.get("ports", 0)
            if rest:
                for k, v in solve(instance, driver_cells, "constant", backward, True).items():
                    result[k] += rest * v
            unit_share[instance] = dict(result)
    if any("loop" in s for s in unit_share.values()):
        fail("a loop of flat-named cells")

    title("A5. Top's own power by unit")
    emit("Flat-named cells (synthesis's _N_ cells, pads, repair and clock cells) are shared out along their "
         "connections: forward to")
    emit("the named cells they reach, back to the units feeding them where they only reach partitions or ports, "
         "and clock cells by")
    emit("the clock pins below them. 'partitions' keeps what runs between partitions only, 'unloaded' and "
         "'constant' dangling and tied")
    emit("cells. SRAMs include their power.macro_mw figure; pads counts the hold pads given to the unit.")
    emit()
    unit_columns = ["logic", "registers", "clock pins", "hold pads", "repair", "clock cells", "SRAMs", "other"]
    column_of = {"logic": "logic", "registers": "registers", "hold pads": "hold pads", "timing repair": "repair",
                 "design repair": "repair", "clock tree cells": "clock cells", "clock gates": "clock cells",
                 "SRAMs": "SRAMs"}
    sums = defaultdict(Counter)
    for row in own.itertuples():
        column = column_of.get(row.group, "other")
        for unit, weight in unit_share[row.instance].items():
            sums[unit][column] += weight * (row.total_w - row.clock_pin_w)
            sums[unit]["clock pins"] += weight * row.clock_pin_w
            if row.group == "hold pads":
                sums[unit]["pads"] += weight
    for instance in srams.instance:
        sums[terminal(instance)]["SRAMs"] += macro_mw / 1e3 / len(srams)
    header = f"{'Unit':<14}" + "".join(f"{c:>12}" for c in unit_columns) + f"{'Total':>10}{'Share':>8}{'Pads':>8}"
    emit(header)
    emit("-" * len(header))
    grand = 0.0
    for unit in sorted(sums, key=lambda u: -sum(sums[u][c] for c in unit_columns)):
        total = sum(sums[unit][c] for c in unit_columns)
        grand += total
        emit(f"{unit:<14}" + "".join(f"{mw(sums[unit][c]):>12.3f}" for c in unit_columns)
             + f"{mw(total):>10.3f}{share(mw(total), own_mw)}{sums[unit]['pads']:>8.0f}")
    if abs(mw(grand) - own_mw) > 1e-6:
        fail(f"unit shares sum to {mw(grand):.4f} mW against {own_mw:.4f} mW")

    # ---- Hold pads ---------------------------------------------------------
    title("A6. Hold pads")

    def placed(path, pattern):
        found = {}
        inside = False
        with open(path) as stream:
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+\S+.*?PLACED \( (-?\d+) (-?\d+) \)", line)
                    if match and pattern.match(match.group(1)):
                        found[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
        if not found:
            fail(f"no placed cell matching {pattern.pattern} in {path}")
        return found

    hold_rule = re.compile(r"^hold\d+$")
    final_pads = placed(final_def, hold_rule)
    route_pads = placed(route_def, hold_rule)
    positions = placed(final_def, re.compile(r"."))
    pads = own[own.group == "hold pads"].copy()
    if set(pads.instance) != set(final_pads):
        fail("hold pads of final.def and of sign-off's power run differ")
    pads["added"] = ~pads.instance.isin(route_pads)
    pads["unit"] = [max(unit_share[i], key=unit_share[i].get) for i in pads.instance]
    pads["x"] = pads.instance.map(lambda i: final_pads[i][0])
    pads["y"] = pads.instance.map(lambda i: final_pads[i][1])

    # What removing a buffer saves: its own internal and leakage power and
    # the switching of its input pin; the wire it drove stays.
    def saving(frame):
        result = []
        for row in frame.itertuples():
            net = next(net for pin, net in inputs[row.instance] if pin == "A")
            capacitance = pin_capacitance(cell_view(row.cell), "A") * 1e-15
            result.append(row.internal_w + row.leakage_w + 0.5 * capacitance * VOLTAGE ** 2 * net_density.get(net, 0.0))
        return np.array(result)

    pads["saving_w"] = saving(pads)
    removed = len(set(route_pads) - set(final_pads))
    emit(f"{len(pads):,} pads stand in final.def: {len(pads) - pads.added.sum():,} from the layout stages (in "
         f"route.def) and {pads.added.sum():,} added by the timing rounds,")
    emit(f"which removed {removed:,} of route.def's {len(route_pads):,}. They draw {mw(pads.total_w.sum()):.3f} mW "
         f"({mw(pads.internal_w.sum()):.3f} internal, {mw(pads.switching_w.sum()):.3f} switching, "
         f"{mw(pads.leakage_w.sum()):.3f} leakage), {1e6 * pads.total_w.mean():.3f} uW a pad;")
    emit(f"the pads of the timing rounds draw {mw(pads[pads.added].total_w.sum()):.3f} mW. Removing a pad saves "
         f"its internal and leakage power and its input pin's")
    emit(f"switching, {1e6 * pads.saving_w.mean():.3f} uW a pad on average; the wire it drove stays.")
    emit()
    emit(f"{'Cell':<24}{'Pads':>8}{'mW':>9}{'uW/pad':>9}")
    for cell, frame in sorted(pads.groupby("cell"), key=lambda item: -len(item[1])):
        emit(f"{cell:<24}{len(frame):>8,}{mw(frame.total_w.sum()):>9.3f}{1e6 * frame.total_w.mean():>9.3f}")
    emit()
    emit("Pads by the unit they mostly serve, with where they stand (10th to 90th percentile, um):")
    emit()
    emit(f"{'Unit':<14}{'Pads':>8}{'mW':>9}{'x from':>9}{'x to':>8}{'y from':>9}{'y to':>8}")
    for unit, frame in sorted(pads.groupby("unit"), key=lambda item: -len(item[1])):
        emit(f"{unit:<14}{len(frame):>8,}{mw(frame.total_w.sum()):>9.3f}{frame.x.quantile(0.1):>9.1f}"
             f"{frame.x.quantile(0.9):>8.1f}{frame.y.quantile(0.1):>9.1f}{frame.y.quantile(0.9):>8.1f}")

    # Chains of pads in series, and the endpoint each one ends at
    pad_set = set(pads.instance)
    slack = defaultdict(dict)
    for (mode, corner), path in sta_files.items():
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                endpoint = fields[5]
                slack[endpoint][corner] = min(float(fields[4]), slack[endpoint].get(corner, 1e9))
    if not slack:
        fail("no hold slack in sign-off's sta.tsv")
    starts = {}
    for line in sta_files["func", "FF"].read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            starts[fields[5]] = fields[6]

    def start_kind(start):
        if not start:
            return "untimed"
        if "/" not in start:
            return "port"
        if start.startswith("u_bank"):
            return "partition"
        return "register"

    chains = []
    for head in pads.instance:
        if any(cell in pad_set for cell in load_cells(head)):
            continue
        chain = [head]
        while True:
            before = [cell for cell in driver_cells(chain[-1]) if cell in pad_set]
            if len(before) != 1 or len(load_cells(before[0])) != 1:
                break
            chain.append(before[0])
        ends = []
        waiting = [head]
        while waiting:
            for net in outputs[waiting.pop()]:
                for cell, pin in loads[net]:
                    if terminal(cell) is None and cell_of[cell].startswith("BUF"):
                        waiting.append(cell)
                    else:
                        ends.append((cell, pin))
        names = [pin if cell == "port" else f"{cell}/{pin}" for cell, pin in ends]
        if any(terminal(cell) is None for cell, _ in ends):
            end_kind = "logic"
        elif all(cell == "port" for cell, _ in ends):
            end_kind = "output ports"
        elif all(cell_of.get(cell) == "rob_bank" for cell, _ in ends):
            end_kind = "partition inputs"
        else:
            end_kind = "register " + "/".join(sorted({pin for _, pin in ends}))
        if end_kind != "logic":
            origins = {start_kind(starts.get(n, "")) for n in names}
            end_kind += " from " + "/".join(sorted(origins))
        chains.append((chain, names, end_kind))
    in_chains = sum(len(c) for c, _, _ in chains)

    delays = {}
    load_of = dict(zip(nets.instance, (nets.wire_f + nets.pin_f) * 1e15))
    for row in pads.itertuples():
        if row.instance not in load_of:
            fail(f"no output net of pad {row.instance}")
        delays[row.instance] = {c: EARLY_DERATE * delay(cell_view(row.cell, c), PAD_SLEW_PS[c], load_of[row.instance])
                                for c in CORNERS}
    saving_of = dict(zip(pads.instance, pads.saving_w))
    pads_unit = dict(zip(pads.instance, pads.unit))
    removable = []
    by_end = defaultdict(Counter)
    for chain, names, end_kind in chains:
        by_end[end_kind]["chains"] += 1
        by_end[end_kind]["pads"] += len(chain)
        if end_kind == "logic" or any(n not in slack or len(slack[n]) != len(CORNERS) for n in names):
            continue
        spare = {c: min(slack[n][c] for n in names) * 1000 - 1000 * HOLD_MARGIN for c in CORNERS}
        by_end[end_kind]["slack"] += min(spare.values()) + 1000 * HOLD_MARGIN
        by_end[end_kind]["timed"] += 1
        used = {c: 0.0 for c in CORNERS}
        for pad in sorted(chain, key=lambda p: delays[p]["FF"]):
            if all(used[c] + delays[pad][c] <= spare[c] for c in CORNERS):
                for c in CORNERS:
                    used[c] += delays[pad][c]
                removable.append(pad)
                by_end[end_kind]["removable"] += 1
    emit()
    emit(f"The pads form {len(chains):,} chains in series ({in_chains:,} pads; the other {len(pads) - in_chains:,} "
         "drive several pads and count as kept).")
    emit("Each chain ends at the pins below; worst hold slack is the least over func and shift at SS, TT and FF "
         "from sign-off's sta.tsv.")
    emit(f"A pad can go while every corner keeps the {1000 * HOLD_MARGIN:.0f} ps release margin, with its Liberty "
         "delay at a light slew, early derate 0.95;")
    emit("chains that end in logic are not judged and are kept.")
    emit()
    emit(f"{'Chain ends at':<34}{'Chains':>8}{'Pads':>8}{'Worst hold ps':>15}{'Removable':>11}  Mostly in")
    for end_kind, counts in sorted(by_end.items(), key=lambda item: -item[1]["pads"]):
        mean = f"{counts['slack'] / counts['timed']:>15.1f}" if counts["timed"] else f"{'-':>15}"
        units = Counter()
        for chain, _, kind_of_end in chains:
            if kind_of_end == end_kind:
                units.update(pads_unit[p] for p in chain)
        emit(f"{end_kind:<34}{counts['chains']:>8,}{counts['pads']:>8,}{mean}{counts['removable']:>11,}  "
             + ", ".join(f"{u} {n:,}" for u, n in units.most_common(2)))
    removable_w = sum(saving_of[p] for p in removable)
    emit(f"{'all':<34}{len(chains):>8,}{in_chains:>8,}{'':>15}{len(removable):>11,}")
    emit("Worst hold is the mean over the chains of the least slack at their endpoints.")
    emit(f"Removable pads would save {mw(removable_w):.3f} mW; mean pad delay "
         + ", ".join(f"{c} {np.mean([d[c] for d in delays.values()]):.1f} ps" for c in CORNERS) + ".")

    # ---- Savings -----------------------------------------------------------
    title("A7. What a new layout could recover")
    repair = own[own.instance.str.match(REMOVABLE_REPAIR)].copy()
    repair["saving_w"] = saving(repair)
    trunk = tree[tree.kind.isin(["trunk buffers", "gated trunk buffers"])]
    every = seq[(seq.clocking == "every cycle") & (seq.group == "registers")].copy()
    every["toggle"] = [sum(net_density.get(net, 0.0) for net in outputs[i]) / (d / 2) for i, d in zip(every.instance, every.density)]
    idle = every[every.toggle < 0.05].copy()
    clock_caps = {cell: pin_capacitance(cell_view(cell), "CLK") * 1e-15 for cell in idle.cell.unique()}
    idle["gate_w"] = [(w + 0.5 * clock_caps[c] * VOLTAGE ** 2 * d) * (1 - r)
                      for w, c, d, r in zip(idle.clock_pin_w, idle.cell, idle.density, idle.toggle)]
    gate_cost = len(idle) / 8 * own[own.group == "clock gates"].total_w.mean()
    slvt = std_top[std_top["class"] == "SLVT (_SL)"]
    lvt_ratio = std_top[std_top["class"] == "LVT (_L)"].leakage_w.mean() / slvt.leakage_w.mean()
    bank_slvt = std_bank[std_bank["class"] == "SLVT (_SL)"]

    emit("Each estimate stands alone, so they do not add exactly. Removing a buffer saves its internal and "
         "leakage power and its input")
    emit("pin's switching, not the wire it drove. None of them touches the partitions' figure or the SRAM models "
         "unless said.")
    emit()
    rows = [
        ("hold pads with slack to spare", mw(removable_w),
         f"{len(removable):,} of {len(pads):,} pads fit in the hold slack sign-off leaves (A6)"),
        ("all hold pads, upper bound", mw(pads.saving_w.sum()), f"{len(pads):,} pads"),
        ("clock tree with half the trunk", mw(trunk.total_w.sum()) / 2,
         f"{len(trunk)} trunk buffers and their nets draw {mw(trunk.total_w.sum()):.3f} mW; clk enters at "
         f"y = {int(port.group(2)) / 1000:.0f} um, the registers' median is y = "
         f"{np.median([positions[i][1] for i in seq.instance if i in positions]):.0f} um"),
        ("repair buffers, a third fewer", mw(repair.saving_w.sum()) / 3,
         f"{len(repair):,} rebuffer, load_slew and max_length cells save {mw(repair.saving_w.sum()):.3f} mW "
         "if all go; a third is a guess"),
        ("SLVT to LVT at the top", mw(slvt.leakage_w.sum()) * (1 - lvt_ratio),
         f"{len(slvt):,} cells; LVT leaks {lvt_ratio:.2f} of SLVT here, and the swap costs speed"),
        ("SLVT to LVT in four partitions", 4 * mw(bank_slvt.leakage_w.sum()) * (1 - lvt_ratio),
         f"{len(bank_slvt):,} cells a partition, same ratio"),
        ("clock gates on idle registers", mw(idle.gate_w.sum() - gate_cost),
         f"{len(idle):,} registers clocked every cycle toggle in under 5% of cycles; upper bound, one ICG per 8, "
         "needs enables in the RTL"),
        ("top SRAM clocks gated by CE", mw(sram_gate_top),
         "the model charges every clock edge; a real SRAM may already save this"),
        ("partition SRAM clocks gated by CE", mw(sram_gate_banks), "same, five SRAMs in each of four partitions"),
    ]
    emit(f"{'Measure':<36}{'mW':>8}  Basis")
    for label, value, basis in rows:
        emit(f"{label:<36}{value:>8.3f}  {basis}")
    emit()
    emit("Idle registers clocked every cycle, by unit (clock pins and their share of the leaf nets):")
    emit()
    emit(f"{'Unit':<14}{'Registers':>10}{'Mean toggle':>13}{'Gated saving mW':>17}")
    idle["unit"] = [UNIT.match(n).group(1) if UNIT.match(n) else "rob_top" for n in idle.instance]
    for unit, frame in sorted(idle.groupby("unit"), key=lambda item: -item[1].gate_w.sum()):
        emit(f"{unit:<14}{len(frame):>10,}{frame.toggle.mean():>13.3f}{mw(frame.gate_w.sum()):>17.3f}")

    # ---- Timing check ------------------------------------------------------
    title("A8. Timing cross-check (func)")

    def slacks(path):
        rows, worst, reference = [], {}, ""
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack":
                value, end = (fields[4], fields[5]) if len(fields) == 7 else (fields[3], fields[4])
                rows.append((fields[1], fields[2], end, float(value)))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                reference = fields[2] if len(fields) == 4 else fields[1]
        if not rows or len(worst) != 2:
            fail(f"no slacks in {path}")
        return pd.DataFrame(rows, columns=["side", "role", "end", "slack"]), worst, reference

    emit("Worst slacks in ns, and the largest difference of any endpoint's slack from sign-off's sta.tsv in ps "
         "(all endpoints, and ports).")
    emit()
    emit(f"{'Corner':<8}{'Session':<32}{'Setup':>10}{'Hold':>10}{'Setup diff':>12}{'Hold diff':>11}{'Ports':>8}")
    references = []
    worst_gap = {"layout": 0.0, "signoff": 0.0}
    endpoint_gap = {"layout": 0.0, "signoff": 0.0}
    port_gaps = []
    for corner in ("SS", "FF"):
        signoff_rows, signoff_worst, signoff_reference = slacks(sta_files["func", corner])
        references.append((corner, "sign-off", signoff_reference))
        emit(f"{corner:<8}{'sign-off':<32}{signoff_worst['max']:>10.6f}{signoff_worst['min']:>10.6f}")
        for database, label in (("layout", "layout tool, rob_top/final.odb"), ("signoff", "openroad, sign-off's odb")):
            rows, worst, reference = slacks(timing[corner, database])
            references.append((corner, label, reference))
            merged = rows.merge(signoff_rows, on=["side", "role", "end"], suffixes=("", "_signoff"))
            if len(merged) != len(signoff_rows) or len(rows) != len(signoff_rows):
                fail(f"{corner} {database}: {len(rows)} endpoints against sign-off's {len(signoff_rows)}")
            merged["diff"] = 1000 * (merged.slack - merged.slack_signoff)
            ports = merged[merged.role.str.startswith("output")]["diff"].abs().max()
            for side in ("max", "min"):
                worst_gap[database] = max(worst_gap[database], 1000 * abs(worst[side] - signoff_worst[side]))
            endpoint_gap[database] = max(endpoint_gap[database], merged["diff"].abs().max())
            if database == "layout":
                port_gaps.extend(merged[merged.role.str.startswith("output")]["diff"].abs())
            emit(f"{'':<8}{label:<32}{worst['max']:>10.6f}{worst['min']:>10.6f}"
                 f"{merged[merged.side == 'max']['diff'].abs().max():>12.3f}"
                 f"{merged[merged.side == 'min']['diff'].abs().max():>11.3f}{ports:>8.1f}")
    emit()
    emit("Reference register of the port budgets (at_mean_arrival):")
    for corner, label, reference in references:
        emit(f"  {corner}  {label:<32}{reference}")
    emit()
    emit(f"The worst slacks agree within {max(worst_gap.values()):.3f} ps. The layout tool takes another register "
         "as the port budgets' reference,")
    emit(f"which moves every output port's slack by {min(port_gaps):.0f} to {max(port_gaps):.0f} ps, and its delay "
         "calculation differs by a few ps on some nets.")
    emit(f"Plain openroad on sign-off's own database gives every endpoint's slack within {endpoint_gap['signoff']:.3f} ps "
         "of sign-off's. The power")
    emit("rerun reads no constraints, as sign-off's power.tcl.")

    title("Notes")
    for note in [
        "The activity comes from sign-off's zero-delay run of the sustained workload, so glitches are left out.",
        "The clock-pin figure is the timer's reading of the CLK power tables at the real duties; the plain Liberty "
        f"estimate in A2 lands {100 * abs(1 - estimates['VDD and VSS'] / sample.clock_pin_w.sum()):.0f}% "
        "from it with both supply groups counted.",
        "The unit split follows connections with every load pin weighing alike, which is a convention, not a measure.",
        "Pad removal is judged on each chain's endpoint slack with Liberty delays at assumed slews, and ignores "
        "max transition.",
        "The SRAM and partition figures come from models and fixed figures that no layout change moves.",
    ]:
        emit(f"- {note}")

    text = "\n".join(LINES).lstrip("\n") + "\n"
    (out / "power.txt").write_text(text)
    print(text)
    print(f"PASS  diag_power  {out / 'power.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
