#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_caught.py : verdict and failing line of listed mutants
# ----------------------------------------------------------------------------
"""Usage: scripts/mutant_caught.py DRAW_DIR NUMBER..

For each mutant number, the verdict of the draw in DRAW_DIR (a sign-off
output folder), the run that caught it, the first error line of that run's
log and the command that repeats the run. Fails on a number that the draw
does not hold or on a caught mutant without its log.
"""

import csv
import re
import sys
from pathlib import Path

ERROR = re.compile(r"(ERROR|BENCH FAIL|\$error|Assertion failed|%Error)")


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: mutant_caught.py DRAW_DIR NUMBER..")
    folder = Path(argv[1]) / "mutants"
    table = folder / "mutants.csv"
    if not table.is_file():
        sys.exit(f"FAIL  mutant_caught  no {table}")
    rows = {row["number"]: row for row in csv.DictReader(table.open())}
    failed = False
    for number in argv[2:]:
        row = rows.get(number)
        if row is None:
            print(f"FAIL  mutant_caught  mutant {number} is not in {table}")
            failed = True
            continue
        print(f"mutant {number} ({row['draw']}): {row['verdict']}, {row['change']}")
        if row["verdict"] != "caught":
            continue
        log = folder / "runs" / f"{number}.log"
        command = folder / "runs" / f"{number}.log.cmd"
        if not log.is_file() or not command.is_file():
            print(f"FAIL  mutant_caught  no log or command for mutant {number} in {log.parent}")
            failed = True
            continue
        lines = [line for line in log.read_text(errors="replace").splitlines() if ERROR.search(line)]
        print(f"  run {row['run']}: {lines[0].strip() if lines else '(hang or time-out, no error line)'}")
        print(f"  repeat: {command.read_text().strip()}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv)
