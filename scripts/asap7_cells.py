#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# asap7_cells.py : simulation models for the cells of netlists
# ----------------------------------------------------------------------------
# Usage: scripts/asap7_cells.py OUTPUT NETLIST..
# The platform ships models for the RVT flavour only. LVT and SLVT cells have
# the same function, so they get the RVT models under their own names.

import os
import re
import sys
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
OWN_MODELS = Path("tb/models")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.MULTILINE)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.MULTILINE | re.DOTALL)


def blocks(paths):
    found = {}
    for path in paths:
        for match in BLOCK.finditer(path.read_text()):
            found.setdefault((match.group(1), match.group(2)), match.group(0))
    return found


def main():
    output, netlists = Path(sys.argv[1]), [Path(name) for name in sys.argv[2:]]

    used = set()
    for netlist in netlists:
        used.update(CELL.findall(netlist.read_text()))

    own = {name for kind, name in blocks(sorted(OWN_MODELS.glob("*.v")))}
    library = blocks(sorted(MODEL_DIR.glob("asap7sc7p5t_*_RVT_*.v")) + [MODEL_DIR / "empty.v"])
    modules = {name: text for (kind, name), text in library.items() if kind == "module"}

    # ---- Renamed RVT models ------------------------------------------------
    text = ["`timescale 1ns/10ps", ""]
    text += [body + "\n" for (kind, name), body in library.items() if kind == "primitive"]
    missing = []
    for cell in sorted(used - own):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        text.append(re.sub(r"^module\s+\w+", f"module {cell}", modules[base], count=1) + "\n")

    if missing:
        print(f"cells: no model for {', '.join(missing)}", file=sys.stderr)
        return 1

    output.write_text("\n".join(text))
    print(f"cells: {len(used - own)} cell models written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
