#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# diag_hold_pads.py : hold pads of rob_top by class, stage and cause
# ----------------------------------------------------------------------------
"""Usage: DIAG_BUILD=DIR DIAG_OUT=DIR scripts/diag_hold_pads.py

Reads the tables that diag_hold_pads.tcl wrote in DIAG_OUT (measure_*) and
those of diag_hold_check.tcl for func SS, shift FF, func FF with the scan
enable at 1 and func FF in the layout tool (check_func_SS, check_shift_FF,
check_func_FF_scan_en1, check_func_FF_layout), the stage DEFs and logs of
DIAG_BUILD and sign-off's reports. Writes hold_pads.txt with endpoints.tsv,
pads.tsv and classes.tsv beside it.
DIAG_MAKE_LOG names the make output that holds every timing round (default
the last round's log alone). Fails on a missing file or an unparsed line.
"""

import csv
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path


def fail(text):
    print(f"FAIL  diag_hold_pads  {text}")
    sys.exit(1)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    print(f"read {path}")
    return path


def read_table(path):
    with open(need_file(path), newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


# ---- Settings --------------------------------------------------------------
BUILD = Path(os.environ.get("DIAG_BUILD") or "build")
OUT = Path(os.environ.get("DIAG_OUT") or BUILD / "diag" / "hold")
TOP = BUILD / "rob_top"
SIGNOFF = BUILD / "signoff" / "rob_top"
MAKE_LOG = Path(os.environ.get("DIAG_MAKE_LOG") or TOP / "eco.log")
STAGES = ["cts", "grt", "route", "final"]
PAD_NAME = re.compile(r"^hold(\d+)$")
BANK = re.compile(r"^u_bank\d+$")


def project_value(path, pattern, label):
    match = re.search(pattern, need_file(path).read_text(), re.M)
    if not match:
        fail(f"no {label} in {path}")
    return float(match.group(1))


UNCERTAINTY = project_value("constraints/rob_top_func.sdc", r"^set_clock_uncertainty -hold\s+([\d.]+)", "hold uncertainty")
RELEASE_HOLD = project_value("scripts/margins", r"^HOLD_PS = ([\d.]+)", "release hold margin")
SETTINGS = need_file("flow/rob_top/setup.tcl")
CTS_MARGIN = project_value(SETTINGS, r"^set hold_margin\s+([\d.]+)", "hold_margin")
ROUTE_MARGIN = project_value(SETTINGS, r"^set route_hold_margin\s+([\d.]+)", "route_hold_margin")
ECO_MARGIN = project_value(SETTINGS, r"^set eco_hold_margin\s+([\d.]+)", "eco_hold_margin")


# ---- Stage databases -------------------------------------------------------
def def_components(path):
    text = need_file(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    names = set()
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            names.add(match.group(1).replace("\\", ""))
    return names


# ---- Stage logs ------------------------------------------------------------
# One entry per repair_timing call: its kind and the hold pads it inserted.
# A setup repair repairs hold on its own ahead of the row "final" of its
# table, so a hold search before that row belongs to the setup call.
SETUP_START = re.compile(r"\[INFO RSZ-00(94|98)\]")
HOLD_START = re.compile(r"\[INFO RSZ-00(46|33)\]")
NO_HOLD = re.compile(r"\[INFO RSZ-0033\]")
FOUND = re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
SETUP_FINAL = re.compile(r"^\s+final\s*\|" + r"[^|]*\|" * 9)


def repair_calls(lines, source):
    calls = []
    setup_open = False
    for line in lines:
        if SETUP_START.search(line):
            calls.append({"kind": "setup", "inserted": 0, "clean": False, "found": 0})
            setup_open = "RSZ-0094" in line
        elif HOLD_START.search(line):
            if not (calls and calls[-1]["kind"] == "setup" and setup_open):
                calls.append({"kind": "hold", "inserted": 0, "clean": False, "found": None})
            if NO_HOLD.search(line):
                calls[-1]["clean"] = True
            found = FOUND.search(line)
            if found and calls[-1]["kind"] == "hold" and calls[-1]["found"] is None:
                calls[-1]["found"] = int(found.group(1))
        elif SETUP_FINAL.match(line):
            setup_open = False
        match = INSERTED.search(line)
        if match:
            if not calls:
                fail(f"{source}: hold pads inserted outside a repair call")
            calls[-1]["inserted"] += int(match.group(1))
    return calls


# Calls of each stage script in order, with the scan enable of each. Setup
# repairs run under the functional constraints, where it is held at 0.
STAGE_CALLS = {
    "cts": [("setup", 0), ("hold", 1), ("hold", 0)],
    "grt": [("setup", 0), ("hold", 1), ("hold", 0), ("setup", 0)],
    "route": [("setup", 0), ("hold", 1), ("hold", 0)],
}
STAGE_MARGIN = {"cts": CTS_MARGIN, "grt": ROUTE_MARGIN, "route": ROUTE_MARGIN}


def stage_passes():
    passes = {}
    for stage, expected in STAGE_CALLS.items():
        path = TOP / f"{stage}.log"
        calls = repair_calls(need_file(path).read_text().splitlines(), path)
        kinds = [call["kind"] for call in calls]
        if kinds != [kind for kind, _ in expected]:
            fail(f"{path}: repair calls {kinds}, the stage script makes {[k for k, _ in expected]}")
        passes[stage] = []
        setups = sum(1 for kind, _ in expected if kind == "setup")
        seen = 0
        for call, (kind, scan_en) in zip(calls, expected):
            if kind == "setup":
                seen += 1
                label = f"{stage} setup repair" + (f" {seen}" if setups > 1 else "")
                short = f"{stage[:3]} s" + (str(seen) if setups > 1 else "")
            else:
                label = f"{stage} hold, scan_en {scan_en}"
                short = f"{stage[:3]} h{scan_en}"
            margin = "own" if kind == "setup" else f"{STAGE_MARGIN[stage]:g} ps"
            passes[stage].append({"label": label, "short": short, "stage": stage, "kind": kind,
                                  "scan_en": str(scan_en), "margin": margin, "inserted": call["inserted"],
                                  "found": call["found"] or 0,
                                  "unforced": call["clean"] and call["inserted"] > 0})
    return passes


# The make output holds each timing round behind its command line. A round
# makes one setup repair and then a hold repair for each scan enable value at
# which the worst hold slack is under the round's margin, so one hold call
# alone cannot tell its value from the log. It is taken to be 1, the first.
ROUND_START = re.compile(r"-log \S*eco\.log flow/rob_top/eco\.tcl")
ROUND_REMOVED = re.compile(r"^eco: (\d+) of (\d+) hold pads on paths under the setup margin removed")


def round_passes():
    lines = need_file(MAKE_LOG).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if ROUND_START.search(line)]
    if MAKE_LOG.name == "eco.log":
        starts = [0]
    if not starts:
        fail(f"{MAKE_LOG}: no timing round found")
    rounds = []
    for number_, start in enumerate(starts, 1):
        end = starts[number_] if number_ < len(starts) else len(lines)
        block = lines[start:end]
        calls = repair_calls(block, f"{MAKE_LOG} round {number_}")
        removed = sum(int(m.group(1)) for m in map(ROUND_REMOVED.match, block) if m)
        kinds = [call["kind"] for call in calls]
        if not kinds or kinds[0] != "setup" or len(kinds) > 3 or "setup" in kinds[1:]:
            fail(f"{MAKE_LOG} round {number_}: repair calls {kinds}")
        holds = calls[1:]
        values = ["1 (inferred)"] if len(holds) == 1 else ["1", "0"][:len(holds)]
        passes = [{"label": f"round {number_} setup repair", "short": f"r{number_} s", "stage": "rounds",
                   "kind": "setup", "scan_en": "0", "margin": "own", "inserted": calls[0]["inserted"],
                   "found": 0, "unforced": False}]
        for call, value in zip(holds, values):
            passes.append({"label": f"round {number_} hold repair", "short": f"r{number_} h{value[0]}",
                           "stage": "rounds", "kind": "hold", "scan_en": value, "margin": f"{ECO_MARGIN:g} ps",
                           "inserted": call["inserted"], "found": call["found"] or 0,
                           "unforced": call["clean"] and call["inserted"] > 0})
        rounds.append({"round": number_, "passes": passes, "removed": removed})
    return rounds


def allocate(names, passes):
    """Pads first seen in one stage, by number, to that stage's passes.
    Numbers grow with time, so the last pass takes the highest numbers, as
    many as it inserted, and so on back; the first pass that inserted any
    takes what is left. Pads that a later call of the stage removed make
    that first share smaller than its count."""
    ordered = sorted(names, key=lambda name: int(PAD_NAME.match(name).group(1)))
    inserting = [p for p in passes if p["inserted"] > 0]
    if not inserting:
        if ordered:
            fail(f"{len(ordered)} pads in a stage whose log inserted none")
        return {}
    found = {}
    end = len(ordered)
    for index in range(len(inserting) - 1, -1, -1):
        start = 0 if index == 0 else max(0, end - inserting[index]["inserted"])
        for name in ordered[start:end]:
            found[name] = inserting[index]
        inserting[index]["present"] = end - start
        end = start
    return found


# ---- Sign-off reports ------------------------------------------------------
def signoff_slacks(mode, corner):
    table = {}
    path = SIGNOFF / "timing" / mode / corner / "sta.tsv"
    for line in need_file(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            table[(fields[1], fields[5])] = (float(fields[4]) * 1000.0, fields[2], fields[6])
    if not table:
        fail(f"no slack line in {path}")
    return table


def report_worst(path):
    """Worst slack in ps of a report_checks file in ns."""
    text = need_file(path).read_text()
    worst = None
    for block in text.split("Startpoint:")[1:]:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"{path}: a path without a slack line")
        slack = float(match.group(1)) * 1000.0
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        fail(f"{path}: no path")
    return worst


def own_slacks(path):
    table = {}
    for row in read_table(path):
        if row["kind"] == "slack":
            table[(row["side"], row["endpoint"])] = (float(row["slack_ps"]), row["role"], row["startpoint"])
    return table


def worst_all(table_, side):
    return min(value[0] for key, value in table_.items() if key[0] == side)


def compare(mine, theirs, side, roles=None):
    keys = [key for key in theirs if key[0] == side and (roles is None or theirs[key][1] in roles)]
    missing = [key[1] for key in keys if key not in mine]
    extra = [key[1] for key in mine if key[0] == side and key not in theirs]
    diffs = [mine[key][0] - theirs[key][0] for key in keys if key in mine]
    worst_mine = min(mine[key][0] for key in keys if key in mine)
    worst_theirs = min(theirs[key][0] for key in keys)
    return {"endpoints": len(keys), "missing": missing, "extra": extra,
            "max_diff": max(abs(d) for d in diffs), "over_half": sum(1 for d in diffs if abs(d) > 0.5),
            "worst_mine": worst_mine, "worst_theirs": worst_theirs}


# ---- Classes ---------------------------------------------------------------
CLASS_ORDER = ["link inputs", "host issue inputs", "other host inputs", "AHB inputs",
               "scan and test inputs", "partition to top", "top to partition", "top to top",
               "output ports", "scan shift"]
DEPTH_BINS = [(0, 3), (4, 7), (8, 11), (12, 99)]


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def endpoint_class(start, end):
    if "/" not in start:
        if start.startswith("link"):
            return "link inputs"
        if start.startswith("host_issue"):
            return "host issue inputs"
        if start.startswith("host_"):
            return "other host inputs"
        if start.startswith("ahb_"):
            return "AHB inputs"
        if start.startswith(("scan_", "test_")):
            return "scan and test inputs"
        fail(f"input port {start} has no class")
    if end.endswith("/SI") or owner(end).startswith("scan_lockup_") or owner(start).startswith("scan_lockup_"):
        return "scan shift"
    if "/" not in end:
        return "output ports"
    if BANK.match(owner(start)):
        return "partition to top"
    if BANK.match(owner(end)):
        return "top to partition"
    return "top to top"


def depth_bin(launch, capture):
    deepest = max(launch, capture)
    for low, high in DEPTH_BINS:
        if low <= deepest <= high:
            return f"depth {low}-{high}" if high < 99 else f"depth {low}+"
    return "depth n/a"


# ---- Figures ---------------------------------------------------------------
def spread(values, digits=1):
    values = sorted(v for v in values if v is not None)
    if not values:
        return "-"
    return f"{values[0]:.{digits}f} / {statistics.median(values):.{digits}f} / {values[-1]:.{digits}f}"


def percentile(values, fraction):
    values = sorted(v for v in values if v is not None)
    if not values:
        return None
    return values[min(len(values) - 1, max(0, round(fraction * (len(values) - 1))))]


def median(values):
    values = [v for v in values if v is not None]
    return statistics.median(values) if values else None


def table(title, header, rows, note=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    if note:
        lines += [wrap(note), ""]
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines) + "\n"


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return "\n".join(lines)


def section(title, paragraphs):
    return title + "\n\n" + "\n\n".join(wrap(p) for p in paragraphs) + "\n"


def clock_tree_paths(path):
    """Least and greatest values of the view's min and max clock tree paths."""
    text = need_file(path).read_text()
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        values = []
        for match in re.finditer(r"timing_type : %s;(.*?)\n\s*\}\s*\n\s*\}" % kind, text, re.S):
            for numbers_ in re.findall(r'values\("([^"]+)"\)', match.group(1)):
                values += [float(v) for v in numbers_.split(",")]
        if not values:
            fail(f"no {kind} in {path}")
        found[kind] = (min(values), max(values))
    return found


def scan_kind(start, end):
    if owner(end).startswith("scan_lockup_"):
        return "partition to lockup latch"
    if owner(start).startswith("scan_lockup_"):
        return "lockup latch to scan input"
    if BANK.match(owner(start)):
        return "partition to scan input"
    return "flop to scan input"


# ---- Sign-off agreement ----------------------------------------------------
def check_setup():
    hold_ff = signoff_slacks("func", "FF")
    setup_ss = signoff_slacks("func", "SS")
    shift_ff = signoff_slacks("shift", "FF")
    mine = {
        "ff": {("min", row["endpoint"]): (float(row["slack_ps"]), row["role"], row["startpoint"])
               for row in read_table(OUT / "measure_check.tsv")},
        "ss": own_slacks(OUT / "check_func_SS.tsv"),
        "shift": own_slacks(OUT / "check_shift_FF.tsv"),
        "scan_en": own_slacks(OUT / "check_func_FF_scan_en1.tsv"),
        "layout": own_slacks(OUT / "check_func_FF_layout.tsv"),
    }
    rpt_hold = report_worst(SIGNOFF / "timing/func/FF/hold.rpt")
    rpt_setup = report_worst(SIGNOFF / "timing/func/SS/setup.rpt")
    checks = [
        ("func FF hold", compare(mine["ff"], hold_ff, "min")),
        ("func SS setup", compare(mine["ss"], setup_ss, "max", {"setup"})),
        ("func SS hold", compare(mine["ss"], setup_ss, "min")),
        ("shift FF hold", compare(mine["shift"], shift_ff, "min")),
    ]
    for label, result in checks:
        if result["missing"] or result["extra"]:
            fail(f"{label}: endpoints differ from sign-off, missing {result['missing'][:3]}, "
                 f"extra {result['extra'][:3]}")
    worst_hold = worst_all(mine["ff"], "min")
    worst_setup = worst_all(mine["ss"], "max")
    if abs(worst_hold - rpt_hold) > 1.0 or abs(worst_setup - rpt_setup) > 1.0:
        fail(f"worst slacks off sign-off's reports by more than 1 ps: hold {worst_hold} against {rpt_hold}, "
             f"setup {worst_setup} against {rpt_setup}")
    rows = [[label, r["endpoints"], f"{r['worst_theirs']:.2f}", f"{r['worst_mine']:.2f}",
             f"{r['worst_mine'] - r['worst_theirs']:+.3f}", f"{r['max_diff']:.3f}", r["over_half"]]
            for label, r in checks]
    text = table(
        "1. Timing set-up against sign-off",
        ["Check", "Endpoints", "Sign-off", "Here", "Diff", "Max |diff|", "> 0.5 ps"], rows,
        "The worst slack in ps of every endpoint, from sign-off's table of every end and from this "
        "diagnosis, on the same DEF, SPEF and libraries, in OpenROAD with one corner per session. Setup "
        "leaves out the lockup latches, which borrow and read 0 ps. Sign-off's reports give "
        f"{rpt_hold:.1f} ps of hold at FF and {rpt_setup:.1f} ps of setup at SS (a lockup latch), against "
        f"{worst_hold:.2f} and {worst_setup:.2f} ps here.")
    return mine, text


# ---- Pads, stages and passes -----------------------------------------------
def attribute_pads(pads):
    stage_names = {stage: {n for n in def_components(TOP / f"{stage}.def") if PAD_NAME.match(n)}
                   for stage in STAGES}
    if set(pads) != stage_names["final"]:
        fail(f"measure_pads.tsv holds {len(pads)} pads, final.def {len(stage_names['final'])}")
    passes = stage_passes()
    rounds = round_passes()
    round_list = [p for r in rounds for p in r["passes"]]
    pass_of, first_stage = {}, {}
    seen = set()
    for stage in STAGES:
        new = stage_names[stage] - seen
        found = allocate(new, round_list if stage == "final" else passes[stage])
        for name in new:
            first_stage[name] = stage
            if name in pads:
                pass_of[name] = found[name]
        seen |= stage_names[stage]
    for name in pads:
        if name not in pass_of:
            fail(f"{name} has no pass")
    ordered = [p for stage in ["cts", "grt", "route"] for p in passes[stage]] + round_list
    return pass_of, first_stage, ordered, rounds, {s: len(n) for s, n in stage_names.items()}


# ---- Endpoints -------------------------------------------------------------
def measure_endpoints(mine):
    paths = defaultdict(dict)
    for row in read_table(OUT / "measure_paths.tsv"):
        paths[row["endpoint"]][row["set"]] = row
    clocks = {(row["pin"], row["set"]): row for row in read_table(OUT / "measure_clocks.tsv")}
    ends = {}
    credit_gaps = []
    for end, sets in paths.items():
        if set(sets) != {"with", "without", "nominal"}:
            fail(f"{end} lacks a timed path: {sorted(sets)}")
        with_, without, nominal = sets["with"], sets["without"], sets["nominal"]
        launch, capture = without["launch_pin"], without["capture_pin"]
        if (launch, "derated") not in clocks or (launch, "nominal") not in clocks:
            fail(f"no clock arrival of {launch}")
        if nominal["capture_pin"] != capture:
            fail(f"{end}: nominal timing captures at {nominal['capture_pin']}, not {capture}")
        if (capture, "nominal") not in clocks:
            fail(f"no clock arrival of {capture}")
        port_launch = "/" not in without["startpoint"]
        launch_early = number(clocks[(launch, "derated")]["min_rise_ps"])
        capture_late = number(without["capture_latency_ps"]) + number(without["edge_time_ps"])
        # Nominal arrivals are taken midway between early and late, which
        # differ a little even without derates, through the slews.
        edge = without["capture_edge"] or "rise"
        launch_nominal = (number(clocks[(launch, "nominal")]["min_rise_ps"]) +
                          number(clocks[(launch, "nominal")]["max_rise_ps"])) / 2
        capture_nominal = (number(clocks[(capture, "nominal")][f"min_{edge}_ps"]) +
                           number(clocks[(capture, "nominal")][f"max_{edge}_ps"])) / 2
        hold = number(without["hold_ps"])
        credit = capture_late + UNCERTAINTY + hold - number(without["required_ps"])
        divergence = without["divergence_pin"]
        if divergence and not port_launch and "/" in end:
            row = clocks[(divergence, "derated")]
            credit_gaps.append(credit - (number(row["max_rise_ps"]) - number(row["min_rise_ps"])))
        skew = capture_nominal - launch_nominal
        ocv = capture_late - credit - launch_early - skew
        data = number(without["arrival_ps"]) - launch_early
        slack = number(without["slack_ps"])
        residual = data - skew - ocv - UNCERTAINTY - hold - slack
        if abs(residual) > 0.01:
            fail(f"{end}: terms miss the slack by {residual:.3f} ps")
        data_nominal = None
        if nominal["route"] == without["route"] and nominal["startpoint"] == without["startpoint"]:
            data_nominal = number(nominal["arrival_ps"]) - number(clocks[(launch, "nominal")]["min_rise_ps"])
        launch_late = number(clocks[(launch, "derated")]["max_rise_ps"])
        klass = endpoint_class(with_["startpoint"], end)
        sub = ""
        if klass in ("top to top", "scan shift"):
            sub = depth_bin(int(without["launch_depth"]), int(without["capture_depth"]))
        ends[end] = {
            "class": klass, "sub": sub, "class_without": endpoint_class(without["startpoint"], end),
            "start": with_["startpoint"], "launch": launch, "capture": capture,
            "slack_with": number(with_["slack_ps"]), "slack": slack,
            "subtracted": number(with_["slack_ps"]) - number(with_["pad_delay_ps"]),
            "same_route": with_["route"] == without["route"], "skew": skew, "ocv": ocv, "hold": hold,
            "data": data, "data_derate": None if data_nominal is None else data_nominal - data,
            "launch_out": number(without["start_arrival_ps"]) - launch_early,
            "need": RELEASE_HOLD - slack, "pad_delay": number(with_["pad_delay_ps"]),
            "pads_on_path": int(with_["pad_count"]), "chain_wire": number(with_["chain_wire_ps"]),
            "launch_depth": int(without["launch_depth"]), "capture_depth": int(without["capture_depth"]),
            "launch_nominal": launch_nominal, "capture_nominal": capture_nominal,
            "reference_shift": (launch_late - launch_early) / 2, "credit": credit, "port_launch": port_launch,
            "pads": [],
        }
        for key in ("ff", "ss", "shift", "scan_en", "layout"):
            ends[end][key] = mine[key].get(("min", end), (None,))[0]
    gap = max((abs(g) for g in credit_gaps), default=0.0)
    return ends, gap


def assign_pads(pads, ends, power):
    unreached, shared, mixed = [], [], []
    for name, row in pads.items():
        targets = row["endpoints"].split()
        timed = [e for e in targets if e in ends]
        row["area"] = float(row["width_um"]) * float(row["height_um"])
        row["power"] = power[name]
        row["endpoint_count"] = len(timed)
        row["sub"] = ""
        if not timed:
            unreached.append((name, targets))
            row["class"], row["endpoint"] = "no endpoint", ""
            continue
        if len(timed) > 1:
            shared.append(name)
        if len({ends[e]["class"] for e in timed}) > 1:
            mixed.append(name)
        critical = min(timed, key=lambda e: ends[e]["slack"])
        row["class"], row["sub"], row["endpoint"] = ends[critical]["class"], ends[critical]["sub"], critical
        ends[critical]["pads"].append(name)
    return unreached, shared, mixed


def main():
    mine, check_text = check_setup()
    reference = [row["endpoint"] for row in read_table(OUT / "check_shift_FF.tsv") if row["kind"] == "reference"]
    layout_reference = [row["endpoint"] for row in read_table(OUT / "check_func_FF_layout.tsv")
                        if row["kind"] == "reference"]
    pads = {row["pad"]: row for row in read_table(OUT / "measure_pads.tsv")}
    for name in pads:
        if not PAD_NAME.match(name):
            fail(f"{name} in measure_pads.tsv is no hold pad")
    pass_of, first_stage, ordered_passes, rounds, stage_counts = attribute_pads(pads)
    power = {row["instance"]: float(row["total_w"]) * 1000.0 for row in read_table(SIGNOFF / "power/instances.tsv")}
    for name in pads:
        if name not in power:
            fail(f"{name} has no line in sign-off's power table")
    top_power = sum(power.values())
    kept = need_file(OUT / "measure_kept.txt").read_text().split()
    ends, credit_gap = measure_endpoints(mine)
    unreached, shared, mixed = assign_pads(pads, ends, power)
    insertion = clock_tree_paths(BUILD / "rob_bank/views/rob_bank_FF.lib")

    by_class = defaultdict(list)
    for end, record in ends.items():
        by_class[record["class"]].append(end)
    pads_by_class = defaultdict(list)
    for name, row in pads.items():
        pads_by_class[row["class"]].append(name)
    classes = [k for k in CLASS_ORDER if by_class.get(k)]
    total_area = sum(row["area"] for row in pads.values())
    total_power = sum(row["power"] for row in pads.values())

    per_pad_delay = {}
    for klass in classes:
        delay = sum(ends[e]["pad_delay"] for e in by_class[klass])
        count = sum(ends[e]["pads_on_path"] for e in by_class[klass])
        per_pad_delay[klass] = delay / count if count else None
    mean_delay = sum(e["pad_delay"] for e in ends.values()) / sum(e["pads_on_path"] for e in ends.values())

    def needed(end, gain=0.0):
        record = ends[end]
        return math.ceil(max(0.0, record["need"] - gain) / (per_pad_delay[record["class"]] or mean_delay))

    def excess(group):
        return sum(max(0, len(ends[e]["pads"]) - needed(e)) for e in group)

    def saving(group, gain_of):
        saved = 0
        for end in group:
            keep = min(len(ends[end]["pads"]), needed(end))
            saved += keep - min(keep, needed(end, gain_of(ends[end])))
        return saved

    def cost(names, count):
        if not names or not count:
            return "0.0", "0.000"
        return (f"{count * sum(pads[n]['area'] for n in names) / len(names):.1f}",
                f"{count * sum(pads[n]['power'] for n in names) / len(names):.3f}")

    def unneeded(name):
        end = pads[name]["endpoint"]
        return bool(end) and ends[end]["slack"] >= RELEASE_HOLD

    text = ["Hold pads of rob_top, release 2.0\n",
            wrap(f"The final layout of rob_top in {BUILD} holds {len(pads):,} hold pads (hold<N>) of "
                 f"{total_area:.1f} um2, which take {total_power:.3f} mW, {100 * total_power / top_power:.1f}% of "
                 f"the {top_power:.2f} mW that sign-off gives the top's own cells at TT with the sustained "
                 "workload. The cell origin table counts "
                 f"{len(pads) - sum(1 for n in pads if first_stage[n] == 'final'):,} hold pads, since it takes "
                 f"the {sum(1 for n in pads if first_stage[n] == 'final'):,} pads of the timing rounds, which "
                 "the detailed route's DEF lacks, for ECO cells. This report assigns each pad to the timing "
                 "endpoints it serves, groups the endpoints by class, splits each class's hold slack without "
                 "pads into its terms and names what would take the pads away in a new layout of the top.")
            + "\n"]
    text.append(check_text)
    text.append(wrap(
        f"The port budgets count from {reference[0] if reference else '?'}, the register nearest the mean "
        "clock arrival, as in sign-off. Sign-off times with its own copies of the sequential libraries, "
        "in which the clock gates have no condition on their clock arc, and so does this diagnosis. With "
        "the kit's libraries a session that holds the scan enable at 1 loses the registers behind the clock "
        "gates.") + "\n")

    # ---- Assignment ----------------------------------------------------------
    multiple = Counter(row["endpoint_count"] for row in pads.values())
    text.append(table(
        "2. Pads and their endpoints", ["Item", "Count"],
        [["pads", len(pads)], ["endpoints reached", len(ends)],
         ["pads that could not be taken out (a port on each side)", len(kept)],
         ["pads that reach no timed endpoint", len(unreached)],
         ["pads that serve one endpoint", multiple.get(1, 0)],
         ["pads that serve several endpoints", len(shared)],
         ["of which in more than one class", len(mixed)],
         ["most endpoints of one pad", max(multiple)],
         ["endpoints whose worst path without pads is of another class",
          sum(1 for e in ends.values() if e["class"] != e["class_without"])]],
        "A pad serves the timing endpoints in its fan-out up to the first register, latch, port or "
        "partition pin. An endpoint's class comes from its worst hold path through any pad, and a pad "
        "counts once, in the class of the endpoint it serves that has the least slack without pads."))
    if unreached:
        text.append("Pads without a timed endpoint: " + ", ".join(
            f"{n} ({' '.join(t) or 'none'})" for n, t in unreached[:20]) + "\n")

    rows = []
    for klass in CLASS_ORDER + (["no endpoint"] if pads_by_class.get("no endpoint") else []):
        names = pads_by_class.get(klass, [])
        count = len(by_class.get(klass, []))
        rows.append([klass, count, len(names), f"{len(names) / count:.2f}" if count else "-",
                     f"{sum(pads[n]['area'] for n in names):.1f}", f"{100 * len(names) / len(pads):.1f}",
                     f"{sum(pads[n]['power'] for n in names):.3f}",
                     sum(1 for n in names if unneeded(n))])
    rows.append(["all", len(ends), len(pads), f"{len(pads) / len(ends):.2f}", f"{total_area:.1f}", "100.0",
                 f"{total_power:.3f}", sum(1 for n in pads if unneeded(n))])
    text.append(table(
        "3. Pads by endpoint class",
        ["Class", "Endpoints", "Pads", "Pads/end", "Area um2", "Share %", "Power mW", "On ends met"], rows,
        "Area is the masters' LEF size and power sign-off's per-instance figure. 'On ends met' counts the "
        f"pads whose endpoint meets the release margin of {RELEASE_HOLD:g} ps with every pad taken out."))

    sub_rows = []
    for klass in ("top to top", "scan shift"):
        groups = defaultdict(list)
        for end in by_class.get(klass, []):
            groups[ends[end]["sub"]].append(end)
        for sub in sorted(groups, key=lambda s: int(re.search(r"\d+", s).group()) if re.search(r"\d+", s) else 99):
            names = [n for e in groups[sub] for n in ends[e]["pads"]]
            sub_rows.append([f"{klass}, {sub}", len(groups[sub]), len(names),
                             f"{sum(pads[n]['area'] for n in names):.1f}",
                             spread([ends[e]["slack"] for e in groups[sub]]),
                             spread([ends[e]["ocv"] for e in groups[sub]]),
                             spread([ends[e]["skew"] for e in groups[sub]])])
    text.append(table(
        "3.1 Register classes by the depth of the non-common clock path",
        ["Class", "Endpoints", "Pads", "Area um2", "Slack w/o pads", "OCV", "Skew"], sub_rows,
        "Depth is the larger of the two counts of clock tree cells between the point where the launch and "
        "capture clocks part and each register. Figures are min / median / max in ps."))

    scan = defaultdict(list)
    for end in by_class.get("scan shift", []):
        scan[scan_kind(ends[end]["start"], end)].append(end)
    scan_rows = []
    for kind in sorted(scan):
        group = scan[kind]
        names = [n for e in group for n in ends[e]["pads"]]
        scan_rows.append([kind, len(group), len(names), spread([ends[e]["slack"] for e in group]),
                          spread([ends[e]["skew"] for e in group]), spread([ends[e]["ocv"] for e in group]),
                          spread([None if ends[e]["shift"] is None else ends[e]["shift"] - ends[e]["ff"]
                                  for e in group], 2)])
    text.append(table(
        "3.2 Scan shift paths", ["Kind", "Endpoints", "Pads", "Slack w/o pads", "Skew", "OCV", "Shift - func"],
        scan_rows,
        "Shift - func is the hold slack in shift mode (scan enable and test mode held at 1, 10 ns) less the "
        "slack in func mode, pads in place, at FF. The hold of a chain link does not depend on the period, "
        "and the checks of the scan inputs do not depend on the scan enable, so func mode times them alike."))

    # ---- Stages --------------------------------------------------------------
    stage_rows = []
    for info in ordered_passes:
        if info["inserted"] == 0 and info["kind"] == "setup":
            continue
        names = [n for n in pads if pass_of[n] is info]
        stage_rows.append([info["label"], info["scan_en"], info["margin"],
                           info["found"] if info["kind"] == "hold" else "-", info["inserted"],
                           info.get("present", 0), len(names), sum(1 for n in names if unneeded(n)),
                           "yes" if info["unforced"] else ""])
    text.append(table(
        "4. Stage, mode and corner of the pads",
        ["Pass", "scan_en", "Margin", "Found", "Inserted", "At stage end", "In final", "On ends met", "No miss"],
        stage_rows,
        "Found is the count of endpoints under the margin that a hold repair reported at its start. "
        "Inserted sums the repair's 'Inserted N hold buffers' lines within the call. At stage end counts "
        "the pads that the stage's DEF holds and that were given to the pass, In final those of the final "
        "layout. 'No miss' marks a call that reported no hold violation and inserted pads all the same. "
        f"Stage DEFs hold {stage_counts['cts']:,} pads after the clock tree, {stage_counts['grt']:,} after "
        f"global route, {stage_counts['route']:,} after detailed route and {stage_counts['final']:,} after "
        f"the last of {len(rounds)} timing rounds, which took out "
        f"{' and '.join(str(r['removed']) for r in rounds)} pads on paths under the setup margin."))
    keys = [info for info in ordered_passes if any(pass_of[n] is info for n in pads)]
    matrix_rows = []
    for klass in classes:
        counts = Counter(id(pass_of[n]) for n in pads_by_class[klass])
        matrix_rows.append([klass] + [counts.get(id(info), 0) for info in keys])
    text.append(table("4.1 Pads of each class by pass", ["Class"] + [info["short"] for info in keys], matrix_rows,
                      "Columns follow section 4: s is a setup repair, h0 and h1 a hold repair with the scan "
                      "enable at 0 or 1, r1 the first timing round."))
    corner_rows = []
    for klass in classes:
        group = [ends[e] for e in by_class[klass]]
        ff_binds = sum(1 for g in group if g["ss"] is not None and g["ff"] <= g["ss"])
        corner_rows.append([klass, len(group), ff_binds, len(group) - ff_binds,
                            spread([None if g["ss"] is None else g["ss"] - g["ff"] for g in group])])
    text.append(table("4.2 Corner that binds hold at the pads' endpoints",
                      ["Class", "Endpoints", "FF binds", "SS binds", "SS - FF slack"], corner_rows,
                      "Hold slack in ps with the pads in place, func mode, each corner in a session of its own."))

    # ---- Terms ---------------------------------------------------------------
    term_rows = []
    for klass in classes:
        group = [ends[e] for e in by_class[klass]]
        term_rows.append([klass, len(group), spread([g["slack_with"] for g in group]),
                          spread([g["slack"] for g in group]), spread([g["skew"] for g in group]),
                          spread([g["ocv"] for g in group]), f"{UNCERTAINTY:g}", f"{RELEASE_HOLD:g}",
                          spread([g["hold"] for g in group]), spread([g["data"] for g in group]),
                          spread([g["data_derate"] for g in group])])
    text.append(table(
        "5. Hold slack at FF with the pads taken out",
        ["Class", "Ends", "Slack with pads", "Slack without", "Skew", "OCV", "Unc", "Margin", "Hold time",
         "Data path", "Data derate"], term_rows,
        "Figures are min / median / max in ps, func mode at FF on sign-off's parasitics. The slack without "
        "pads is the data path less skew, OCV, uncertainty and hold time, and the release asks for the "
        "margin on top of it. Skew is the nominal capture clock arrival less the nominal launch clock "
        "arrival, for an input port the arrival at the reference pin of the port budgets, for an output "
        "port the reference pin's arrival less the launching register's. A nominal arrival is taken "
        "without derates, midway between early and late. OCV is the rest of the clock term after common "
        "path pessimism removal, the derates' share and the small early and late spread of the slews. The data path runs from the derated launch "
        "clock arrival (clock-to-output, logic and wire), and its own derate is given apart as its nominal "
        "less its derated delay. The hold time of an output port is its minimum output delay."))
    buckets = [(-1e9, -30), (-30, -15), (-15, 0), (0, RELEASE_HOLD), (RELEASE_HOLD, 15), (15, 30), (30, 1e9)]
    bucket_rows = [[klass] + [sum(1 for e in by_class[klass] if low <= ends[e]["slack"] < high)
                              for low, high in buckets] for klass in classes]
    text.append(table("5.1 Endpoints by slack without pads",
                      ["Class", "< -30", "-30..-15", "-15..0", f"0..{RELEASE_HOLD:g}", f"{RELEASE_HOLD:g}..15",
                       "15..30", ">= 30"], bucket_rows))

    part = [ends[e] for e in by_class.get("partition to top", [])]
    part_rows = []
    for bank in sorted({e["launch"] for e in part if BANK.match(owner(e["launch"]))}):
        group = [e for e in part if e["launch"] == bank]
        part_rows.append([bank, len(group), sum(len(e["pads"]) for e in group),
                          f"{group[0]['launch_nominal']:.1f}", spread([e["capture_nominal"] for e in group]),
                          spread([e["launch_out"] for e in group]), spread([e["slack"] for e in group])])
    group = [e for e in part if not BANK.match(owner(e["launch"]))]
    if group:
        part_rows.append(["a top register, without pads", len(group), sum(len(e["pads"]) for e in group),
                          spread([e["launch_nominal"] for e in group]),
                          spread([e["capture_nominal"] for e in group]),
                          spread([e["launch_out"] for e in group]), spread([e["slack"] for e in group])])
    part_setup = [mine["ss"].get(("max", e), (None,))[0] for e in by_class.get("partition to top", [])]
    bank_ends_hold = [v[0] for k, v in mine["ff"].items() if BANK.match(owner(k[1]))]
    bank_ends_setup = [v[0] for k, v in mine["ss"].items() if k[0] == "max" and BANK.match(owner(k[1]))]
    text.append(table(
        "5.2 Partition outputs into top registers",
        ["Launch pin", "Ends", "Pads", "Pin arrival", "Capture arrival", "Clock to output", "Slack w/o pads"],
        part_rows,
        "Rows are the launch of the worst path without pads. Arrivals are nominal, in ps from the clock "
        "port. Clock to output is the partition view's early delay from its clock pin to the output pin, "
        "derated as a cell, or a register's clock-to-output. The view gives the partition's "
        f"own insertion delay at FF as {insertion['min_clock_tree_path'][0]:.0f} to "
        f"{insertion['min_clock_tree_path'][1]:.0f} ps (min clock tree path) and "
        f"{insertion['max_clock_tree_path'][0]:.0f} to {insertion['max_clock_tree_path'][1]:.0f} ps (max). "
        f"With the pads in place the same endpoints keep {min(v for v in part_setup if v is not None):.1f} "
        f"ps of setup at SS, and the partitions' input pins {min(bank_ends_hold):.1f} ps of hold at FF and "
        f"{min(bank_ends_setup):.1f} ps of setup at SS."))

    # ---- Method ----------------------------------------------------------------
    same = [e for e in ends.values() if e["same_route"]]
    other = [e for e in ends.values() if not e["same_route"]]
    differences = [e["slack"] - e["subtracted"] for e in same]
    method_rows = [
        ["same pins", len(same), spread(differences, 2), f"{percentile(differences, 0.05):.2f}",
         f"{percentile(differences, 0.95):.2f}"],
        ["other pins", len(other), spread([e["slack"] - e["subtracted"] for e in other], 2),
         f"{percentile([e['slack'] - e['subtracted'] for e in other], 0.05):.2f}",
         f"{percentile([e['slack'] - e['subtracted'] for e in other], 0.95):.2f}"],
    ]
    chains = [e["chain_wire"] for e in ends.values() if e["pads_on_path"]]
    text.append(table(
        "5.3 Pads taken out by removal and by subtraction", ["Worst path", "Ends", "Removal - subtraction",
                                                             "5%", "95%"], method_rows,
        "Removal cuts every pad out of the netlist in the session and times again. Subtraction takes the "
        "pads' cell and wire delays off the worst path through them, with the pads in place. 'Same pins' "
        "are endpoints whose worst path without pads passes the same other pins as the one through the "
        "pads, 'other pins' those where another branch sets it."))

    layout_rows = []
    for klass in classes:
        diffs = [ends[e]["layout"] - ends[e]["ff"] for e in by_class[klass] if ends[e]["layout"] is not None]
        layout_rows.append([klass, len(diffs), spread(diffs), sum(1 for d in diffs if d < -1.0)])
    all_diffs = [v[0] - mine["ff"][k][0] for k, v in mine["layout"].items() if k[0] == "min" and k in mine["ff"]]
    layout_rows.append(["all endpoints", len(all_diffs), spread(all_diffs), sum(1 for d in all_diffs if d < -1.0)])
    text.append(table(
        "5.4 The layout tool's hold slack against sign-off's",
        ["Class", "Ends", "Layout tool - sign-off", "< -1 ps"], layout_rows,
        "The check session of section 1 run in the layout tool, pads in place, func mode at FF. Its timer "
        "counts the port budgets from " + (layout_reference[0] if layout_reference else "?") + ", takes an "
        "output port's hold at that pin's late arrival with common path credit, and switches the inputs of "
        "a gate that carry one signal together, all as the layout stages timed."))

    # ---- Fixes ---------------------------------------------------------------
    fix_rows = []
    for klass in classes:
        count = excess(by_class[klass])
        fix_rows.append([klass, "pads beyond today's need", count, *cost(pads_by_class[klass], count)])
    for klass in [k for k in classes if k.endswith("inputs")]:
        count = saving(by_class[klass], lambda r: r["reference_shift"])
        fix_rows.append([klass, "reference at its midway arrival", count, *cost(pads_by_class[klass], count)])
        count = saving(by_class[klass], lambda r: max(0.0, r["skew"]))
        fix_rows.append([klass, "capture no later than the reference", count, *cost(pads_by_class[klass], count)])
    for shift in (10.0, 20.0):
        count = saving(by_class.get("partition to top", []), lambda r, s=shift: s)
        fix_rows.append(["partition to top", f"partition clock pins {shift:g} ps later", count,
                         *cost(pads_by_class["partition to top"], count)])
    count = saving(by_class.get("top to top", []), lambda r: max(0.0, r["ocv"]) + max(0.0, r["skew"]))
    fix_rows.append(["top to top", "launch and capture on one leaf", count, *cost(pads_by_class["top to top"], count)])
    count = saving(by_class.get("scan shift", []), lambda r: max(0.0, r["ocv"]) + max(0.0, r["skew"]))
    fix_rows.append(["scan shift", "chain order within clock leaves", count,
                     *cost(pads_by_class["scan shift"], count)])
    total_excess = sum(excess(by_class[k]) for k in classes)
    text.append(table(
        "6. Pads that each change would recover", ["Class", "Change", "Pads", "Area um2", "Power mW"], fix_rows,
        "An endpoint needs the pad delay that lifts its slack without pads to the release margin, counted "
        "in pads of its class's mean delay per pad on the worst path "
        f"({', '.join(f'{k} {v:.1f}' for k, v in per_pad_delay.items() if v)} ps). Pads beyond that need "
        "come first, and each change then counts the pads that the need still keeps. A change lifts each "
        "endpoint by its own term from section 5, or for the inputs by the distance from the reference "
        "pin's early arrival to its midway arrival, so changes of one class overlap and do not add."))

    # ---- Findings ------------------------------------------------------------
    def med(klass, key):
        return median([ends[e][key] for e in by_class.get(klass, [])]) or 0.0

    inputs = [e for k in classes if k.endswith("inputs") for e in by_class[k]]
    input_pads = sum(len(pads_by_class[k]) for k in classes if k.endswith("inputs"))
    scan_deep = [e for e in by_class.get("scan shift", []) if ends[e]["sub"] == "depth 12+"]
    rounds_inserted = sum(p["inserted"] for r in rounds for p in r["passes"] if p["kind"] == "hold")
    rounds_found = sum(p["found"] for r in rounds for p in r["passes"] if p["kind"] == "hold")
    enable_high = [n for n in pads if pass_of[n]["scan_en"].startswith("1")]
    enable_high_other = [n for n in enable_high if pads[n]["class"] != "scan shift"]
    timed_high = sum(1 for key in mine["scan_en"] if key[0] == "min")
    enable_shift = max(abs(v[0] - mine["ff"][k][0]) for k, v in mine["scan_en"].items()
                       if k[0] == "min" and k in mine["ff"])
    layout_outputs = [ends[e]["layout"] - ends[e]["ff"] for e in by_class.get("output ports", [])
                      if ends[e]["layout"] is not None]
    early = [info for info in ordered_passes if info["stage"] in ("cts", "grt")]
    early_names = [n for n in pads if pass_of[n] in early]
    findings = [
        f"{sum(1 for n in pads if unneeded(n)):,} of the {len(pads):,} pads sit on endpoints that meet the "
        f"release margin with every pad taken out, and the count model of section 6 finds {total_excess:,} "
        "pads beyond what today's slacks ask for. Most were inserted before detailed routing, "
        f"{len(early_names):,} of them in the clock tree and global route stages. Their timing ran on "
        "estimated wires, which the route stage's script records as giving the clock tree about twice its "
        "extracted latency, and with it twice the derate's share of each clock path. That the excess comes "
        "from there is inferred, since the stages' own timing was not rerun. The global route and route "
        "stages also padded after their hold calls had found no violation, and the first timing round "
        f"inserted {rounds_inserted:,} pads after finding {rounds_found} endpoints under its "
        f"{ECO_MARGIN:g} ps margin (section 4). A timing round only takes out pads on paths under the setup "
        "margin, so the excess of the earlier stages stays.",
        f"The input ports ({len(inputs):,} endpoints, {input_pads:,} pads) pay a median "
        f"{median([ends[e]['ocv'] for e in inputs]):.1f} ps of OCV. A port's launch counts from the reference "
        "pin's early arrival and its capture from the register's late arrival, and the timer credits no "
        "common path between the two, so the derate falls on the whole latency of both trees. Of that, "
        f"{median([ends[e]['reference_shift'] for e in inputs]):.1f} ps lie between the reference pin's early "
        "arrival and the midway arrival that the port budgets take as the clock edge. The link inputs add a "
        "short data path (median "
        f"{med('link inputs', 'data'):.1f} ps from the port register's pin) and capture registers "
        f"{med('link inputs', 'skew'):.1f} ps later than the reference, so they need "
        f"{med('link inputs', 'need'):.1f} ps of pad delay each (median). Counting the ports' change from "
        "the reference pin's midway arrival, as section 10 reads the specification, and placing the input "
        "registers' clock no later than that arrival, where the ports' setup allows it, are the two changes "
        "of section 6 for these classes.",
        f"The partition outputs ({len(by_class.get('partition to top', [])):,} endpoints, "
        f"{len(pads_by_class.get('partition to top', [])):,} pads) are clocked at the partitions' clock pins "
        f"{med('partition to top', 'skew'):.0f} ps (median) ahead of the capture registers, since the tree "
        "balances those pins against the insertion delay of the partition's view (section 5.2). The "
        "partition's own clock latency then sits "
        "in the view's clock-to-output arc, which the timer derates as a cell "
        f"({med('partition to top', 'data_derate'):.1f} ps median), while the pins' branch of the tree takes "
        f"its share of the clock derate ({med('partition to top', 'ocv'):.1f} ps median OCV). The slack "
        f"without pads comes to {med('partition to top', 'slack'):.1f} ps at the median, and "
        f"{sum(1 for e in by_class.get('partition to top', []) if ends[e]['slack'] < RELEASE_HOLD):,} of these "
        "endpoints are under the release margin without pads. Balancing the top leaves against the "
        "partitions' clock pins with a target that places those pins 10 to 20 ps later takes most of the "
        "remaining pads away. The partition outputs' setup and the partitions' input pins' hold leave room "
        "for it (section 5.2). The layout tool also reads these paths "
        f"{-median([ends[e]['layout'] - ends[e]['ff'] for e in by_class.get('partition to top', [])]):.1f} ps "
        "(median) worse than sign-off (section 5.4). Its timer switches the inputs of a gate that carry one "
        "signal together, which makes the partition merge gates faster at minimum delay, so its repairs "
        "padded for a miss that sign-off does not see.",
        f"The output ports ({len(by_class.get('output ports', [])):,} endpoints, "
        f"{len(pads_by_class.get('output ports', [])):,} pads) meet hold without any pad, by at least "
        f"{min(ends[e]['slack'] for e in by_class.get('output ports', ['x'])):.1f} ps. Sign-off captures an "
        "output's hold at the reference pin's early arrival, while the layout tool takes the late arrival "
        "with common path credit from another reference pin, which reads the same paths "
        f"{-median(layout_outputs):.1f} ps (median) worse (section 5.4). Every pad of this class comes from "
        "that difference, and a layout flow that times the ports as sign-off does would leave them out.",
        f"The scan shift paths ({len(by_class.get('scan shift', [])):,} endpoints, "
        f"{len(pads_by_class.get('scan shift', [])):,} pads) are chain links whose two flops hang on "
        "different branches of the tree. The links whose clocks part 12 or more cells ahead of the "
        f"registers ({len(scan_deep):,} endpoints, links between the entry and head registers of the output "
        f"queue, each group behind clock gates of its own) need {median([ends[e]['need'] for e in scan_deep]) or 0:.1f} ps each (median). A chain "
        "order that keeps each link within one clock leaf, or at least behind one clock gate, removes the "
        "skew and most of the OCV, and the flop's clock-to-output then covers hold on its own. The lockup "
        "latches account for few pads (section 3.2).",
        f"The top's own register paths ({len(by_class.get('top to top', [])):,} endpoints) and the one "
        "partition input reached by a pad need almost no pad today. Their pads are excess of the earlier "
        "stages.",
    ]
    text.append(section("7. Causes and changes", findings))

    grt = [p for p in ordered_passes if p["stage"] == "grt"]
    grt_gap = sum(p["inserted"] for p in grt) - sum(p.get("present", 0) for p in grt)
    established = [
        "A pad's stage is the first stage DEF (clock tree, global route, detailed route, final) that holds "
        "its name. This is read, and holds for every pad.",
        "Each stage log is cut into its repair_timing calls at the repair's own messages. RSZ-0094 or "
        "RSZ-0098 opens a setup repair, RSZ-0046 or RSZ-0033 a hold repair, and the row 'final' of a setup "
        "repair's table closes the hold step that the setup repair makes on its own. The calls are matched "
        "to the stage script's sequence, and the pads first seen in a stage are given to its calls by "
        "number, the highest numbers to the last call, as many as it inserted. The counts are read and the "
        "split is inferred. It is exact where a stage removed none of its own pads. Where later calls "
        "removed some, the first call's share takes up the difference, so in the global route stage the "
        "split between its setup repair and its hold passes is uncertain by up to the "
        f"{grt_gap:,} pads that the stage took back. In the clock tree stage the setup repair's share holds "
        "a few more pads than its log counts.",
        "Every pass ran under the functional constraints. The scan enable of each call is read from the "
        "stage scripts, which hold it at 1 and then at 0 by case analysis around each pair of hold repairs, "
        "while the setup repairs see the constraints' 0. A timing round makes a hold repair for each value "
        "only where the worst hold slack is under its margin, so a single hold call cannot be placed from "
        "the log and is taken to be the first, at 1. With the enable at 1 the timer still checks "
        f"{timed_high:,} endpoints at FF, the functional data pins among them, and their hold slacks move by "
        f"{enable_shift:.2f} ps at most, since the libraries' unconditional hold checks of the data and scan "
        "inputs hold at either value. The passes at 1 therefore padded functional endpoints too, "
        f"{len(enable_high_other):,} of their {len(enable_high):,} pads in the final layout, and the passes "
        "at 0 found little or nothing left. The scan shift pads come from every pass (section 4.1).",
        "The flow repairs hold at both of its corners. FF binds at every endpoint of every class "
        "(section 4.2), so the pads were inserted for FF. This is inferred from sign-off's parasitics, "
        "since the stages' own estimates are not kept.",
    ]
    text.append(section("8. How stage, mode and corner were established", established))

    method = [
        "Every pad is cut out of the netlist in the measuring session, since remove_buffers refuses the pads "
        "(RSZ-0097). The pins that a pad drove move to its input net, which keeps the extracted wire of its "
        "driver's side, and the moved pins get no wire of their own. The endpoints are then timed again, so "
        "changed slews, hold times and paths through other branches are counted. The error is the wire "
        "that the moved pins lack. It is bounded by the wire delay from the pads to the sinks on the padded "
        f"path, {spread(chains, 2)} ps (min / median / max), and it makes the slack without pads slightly "
        "low, so the counts of pads on endpoints that meet are on the safe side.",
        "Subtracting the pads' cell and wire delays along the worst path through them, pads in place, gives "
        f"the same slack within {percentile(differences, 0.05):.1f} to {percentile(differences, 0.95):.1f} ps "
        f"for 90% of the {len(same):,} endpoints whose worst path keeps its pins. The tails come from the "
        "data slew, which sets the capture flop's hold time and the delay of the gates after the pads. At "
        f"{len(other):,} endpoints another branch's pads set the slack without pads, which subtraction on one "
        "path cannot see.",
        "The clock arrivals are read in the same session, derated and once more with every derate lifted "
        "for the nominal figures. The common path credit is the required time's remainder and matches the "
        f"spread of the divergence pin's arrivals within {credit_gap:.3f} ps. The terms add up to the timed "
        "slack within 0.01 ps at every endpoint.",
        "Section 6 counts pads per endpoint with the class's mean delay per pad, and a pad that serves "
        "several endpoints counts once, at its most critical one. Area and power of a change are the "
        "class's mean per pad times its count, so they are rough.",
        "The stages' own timing (estimated parasitics, the layout tool's timer) was not rerun, so why each "
        "pass padded is read from its log and from today's slacks alone. Power is sign-off's figure for the "
        "pad instances and leaves out the change of the nets that the pads drove.",
    ]
    text.append(section("9. Method and its errors", method))

    inputs_shift = median([ends[e]["reference_shift"] for e in inputs]) or 0.0
    outputs = by_class.get("output ports", [])
    constraints = [
        "The specification gives the ports' outside budgets, counted from the mean clock arrival at the port "
        "registers (Timpanogos-ROB Specification, section 6.2), and the interface specification refers to it "
        "(Timpanogos-ROB Interface Specification, section 2). Neither gives a minimum delay. The integration "
        "notes set the minimum input and output delays to zero, hold the input registers against an input "
        "that changes right at the clock edge, and leave the hold at the chip's registers to the chip "
        "(Timpanogos-ROB Integration Notes, section 4). The constraints set both minimum delays to 0 from the "
        "register nearest the mean arrival, which matches these words.",
        "As timed, an input's change counts from the reference pin's early arrival, "
        f"{inputs_shift:.1f} ps ahead of the midway arrival by which the pin was chosen as the mean, and "
        "the capture register takes its late arrival with no common path credit between the two. The "
        "first part moves the edge that the integration notes place at the mean arrival, so the input "
        "constraint is harsher than the specification by about that much. It is reported, not changed.",
        "An output's hold is captured at the same reference pin's early arrival, also without common path "
        "credit, so the output constraint is kinder than a capture at the mean arrival by the same amount. "
        "The output ports keep at least "
        f"{min((ends[e]['slack'] for e in outputs), default=0.0):.1f} ps without pads, so this makes no pad "
        "either way.",
    ]
    text.append(section("10. Constraints against the specification", constraints))

    (OUT / "hold_pads.txt").write_text("\n".join(text))

    # ---- Tables for scripts --------------------------------------------------
    with open(OUT / "endpoints.tsv", "w") as stream:
        columns = ["endpoint", "class", "subclass", "startpoint", "pads", "slack_with_ps", "slack_without_ps",
                   "subtracted_ps", "same_route", "skew_ps", "ocv_ps", "uncertainty_ps", "hold_ps", "data_ps",
                   "data_derate_ps", "launch_to_start_ps", "need_ps", "launch_depth", "capture_depth",
                   "ss_slack_with_ps", "shift_slack_with_ps", "scan_en1_slack_with_ps", "layout_slack_with_ps"]
        stream.write("\t".join(columns) + "\n")
        for end in sorted(ends):
            r = ends[end]
            values = [end, r["class"], r["sub"], r["start"], len(r["pads"]), r["slack_with"], r["slack"],
                      r["subtracted"], int(r["same_route"]), r["skew"], r["ocv"], UNCERTAINTY, r["hold"], r["data"],
                      r["data_derate"], r["launch_out"], r["need"], r["launch_depth"], r["capture_depth"],
                      r["ss"], r["shift"], r["scan_en"], r["layout"]]
            stream.write("\t".join("" if v is None else (f"{v:.4f}" if isinstance(v, float) else str(v))
                                   for v in values) + "\n")
    with open(OUT / "pads.tsv", "w") as stream:
        columns = ["pad", "master", "area_um2", "power_mw", "stage", "pass", "scan_en", "margin", "class",
                   "subclass", "endpoint", "endpoints", "endpoint_meets_without_pads"]
        stream.write("\t".join(columns) + "\n")
        for name in sorted(pads, key=lambda n: int(PAD_NAME.match(n).group(1))):
            row = pads[name]
            info = pass_of[name]
            stream.write("\t".join(str(v) for v in [
                name, row["master"], f"{row['area']:.5f}", f"{row['power']:.6f}", first_stage[name],
                info["label"], info["scan_en"], info["margin"], row["class"], row["sub"], row["endpoint"],
                row["endpoint_count"], int(unneeded(name))]) + "\n")
    with open(OUT / "classes.tsv", "w") as stream:
        columns = ["class", "endpoints", "pads", "area_um2", "power_mw", "pads_on_ends_met", "pads_beyond_need",
                   "slack_with_median_ps", "slack_without_median_ps", "skew_median_ps", "ocv_median_ps",
                   "hold_median_ps", "data_median_ps"]
        stream.write("\t".join(columns) + "\n")
        for klass in classes:
            group = [ends[e] for e in by_class[klass]]
            names = pads_by_class[klass]
            stream.write("\t".join(str(v) for v in [
                klass, len(group), len(names), f"{sum(pads[n]['area'] for n in names):.3f}",
                f"{sum(pads[n]['power'] for n in names):.4f}", sum(1 for n in names if unneeded(n)),
                excess(by_class[klass])] + [f"{median([g[key] for g in group]):.2f}" for key in
                                            ("slack_with", "slack", "skew", "ocv", "hold", "data")]) + "\n")

    print(f"diag_hold_pads: {len(pads)} pads, {len(ends)} endpoints, {len(unreached)} pads reach none")
    print(f"diag_hold_pads: wrote {OUT / 'hold_pads.txt'}, endpoints.tsv, pads.tsv, classes.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
