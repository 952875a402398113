#!/usr/bin/env python3
"""Set the input arcs of rob_top's timing model to the top's own figures.

The layout tool's model writer leaves some paths out of an input's setup
arc: it drops the full adder's output-to-output arc (CON to SN), so that
link2_valid's setup arc read 30 ps under the top's own timing in run R24,
which the top's timing with that arc disabled gives to the hundredth. A few
inputs of the register port also read up to 7.2 ps over it, for a cause not
found. model_figures.tcl
times each input of the same session with every port delay zero from the
clock at the clk port and no uncertainty. For each input and each of its
setup_rising and hold_rising arcs, the table of a rising and of a falling
input is shifted as a whole, so that its entry at zero transitions equals
that figure. The rest of the model is left as written.

Usage: model_calibrate.py LIBERTY FIGURES [--report FILE]
The Liberty file is rewritten in place. A port with a figure but no arc, an
arc whose table does not start at zero transitions, or a line that cannot be
read fails the run.
"""

import argparse
import re
import sys

ARC_COLUMNS = {
    ("setup_rising", "rise_constraint"): 1,
    ("setup_rising", "fall_constraint"): 2,
    ("hold_rising", "rise_constraint"): 3,
    ("hold_rising", "fall_constraint"): 4,
}


def fail(text):
    print(f"FAIL  model_calibrate: {text}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["port", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path} line {number}: cannot read '{line.rstrip()}'")
            values = []
            for field in fields[1:]:
                if field == "-":
                    values.append(None)
                    continue
                try:
                    values.append(float(field))
                except ValueError:
                    fail(f"{path} line {number}: cannot read '{field}'")
            figures[fields[0]] = [None] + values
    return figures


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def template_starts_at_zero(text):
    starts = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{', text):
        body = text[match.end():block_end(text, match.end() - 1)]
        indices = re.findall(r'index_\d\("([^"]*)"\)', body)
        starts[match.group(1)] = all(float(index.split(",")[0]) == 0.0 for index in indices)
    return starts


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def shift_table(table, offset):
    def shift_row(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ",".join(format_value(value + offset) for value in numbers) + '"'
    return re.sub(r'"([-0-9.eE+,]+)"', shift_row, table)


def first_value(table):
    match = re.search(r'values\(\s*"([-0-9.eE+]+)', table)
    if not match:
        fail("a constraint table without values")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("figures")
    parser.add_argument("--report")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    with open(args.liberty) as stream:
        text = stream.read()
    zero_start = template_starts_at_zero(text)

    shifted = []
    arcs = 0
    pieces = []
    position = 0
    seen = set()
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = match.group(1)
        if port not in figures or match.start() < position:
            continue
        start = match.end() - 1
        end = block_end(text, start)
        pin_text = text[start:end]
        seen.add(port)

        def calibrate_timing(timing_match):
            nonlocal arcs
            body = timing_match.group(0)
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
            if not kind:
                return body
            for table_name in ("rise_constraint", "fall_constraint"):
                column = ARC_COLUMNS.get((kind.group(1), table_name))
                if column is None:
                    continue
                table_match = re.search(table_name + r'\((\w+)\)\s*\{', body)
                if not table_match:
                    continue
                target = figures[port][column]
                if target is None:
                    continue
                if not zero_start.get(table_match.group(1), False):
                    fail(f"{port} {kind.group(1)} {table_name}: template "
                         f"{table_match.group(1)} does not start at zero transitions")
                table_end = block_end(body, table_match.end() - 1)
                table = body[table_match.start():table_end]
                offset = target - first_value(table)
                arcs += 1
                if abs(offset) >= 0.005:
                    shifted.append((abs(offset), port, kind.group(1), table_name, offset))
                    body = body[:table_match.start()] + shift_table(table, offset) + body[table_end:]
            return body

        new_pin = re.sub(r'timing\(\)\s*\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}', calibrate_timing, pin_text)
        pieces.append(text[position:start])
        pieces.append(new_pin)
        position = end
    pieces.append(text[position:])

    timed = {port for port, values in figures.items() if any(value is not None for value in values[1:])}
    missing = sorted(timed - seen)
    if missing:
        fail(f"{len(missing)} timed inputs have no pin in {args.liberty}, such as {missing[0]}")

    with open(args.liberty, "w") as stream:
        stream.write("".join(pieces))

    shifted.sort(reverse=True)
    lines = [f"{arcs} input arcs of {len(timed)} inputs read, {len(shifted)} shifted by 0.01 ps or more"]
    for _, port, kind, table_name, offset in shifted:
        lines.append(f"  {port:24s} {kind:13s} {table_name:16s} {offset:+8.2f} ps")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    largest = f", largest {shifted[0][4]:+.2f} ps at {shifted[0][1]} ({shifted[0][2]})" if shifted else ""
    print(f"PASS  model_calibrate: {args.liberty}: {lines[0]}{largest}")


if __name__ == "__main__":
    main()
