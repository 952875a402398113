# ----------------------------------------------------------------------------
# diag_clock_text.py : settings, readers and text tables of the reports
# ----------------------------------------------------------------------------

import csv
import os
import statistics
import sys
import textwrap
from pathlib import Path

BUILD = Path(os.environ.get("DIAG_BUILD") or "build")
OUT = Path(os.environ.get("DIAG_OUT") or BUILD / "diag" / "clock")
READ = []


def fail(text):
    print(f"FAIL  diag  {text}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no file or empty file {path}")
    READ.append(str(path))
    return path


def clean(name):
    return name.replace("\\", "")


def rows(path, numeric=()):
    with open(need(path)) as stream:
        table = list(csv.DictReader(stream, delimiter="\t"))
    if not table:
        fail(f"no rows in {path}")
    for row in table:
        for key in numeric:
            try:
                row[key] = float(row[key])
            except (TypeError, ValueError):
                fail(f"unreadable {key} '{row.get(key)}' in {path}")
    return table


# ---- Text tables -----------------------------------------------------------
def table(headers, body, right=None):
    body = [[str(cell) for cell in line] for line in body]
    widths = [max([len(h)] + [len(line[i]) for line in body]) for i, h in enumerate(headers)]
    if right is None:
        right = [i > 0 for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.rjust(w) if r else c.ljust(w) for c, w, r in zip(cells, widths, right)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(b) for b in body] + [rule])


def title(text, mark="="):
    return f"\n{text}\n{mark * len(text)}\n"


def ps(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def para(text, width=100):
    return textwrap.fill(text, width) + "\n"


def item(text, width=100):
    return textwrap.fill(text, width, initial_indent="- ", subsequent_indent="  ")


def spread(values):
    return min(values), statistics.mean(values), max(values)
