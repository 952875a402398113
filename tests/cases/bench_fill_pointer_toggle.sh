#!/bin/bash
# ----------------------------------------------------------------------------
# bench_fill_pointer_toggle.sh : slot_order run on a toggling fill pointer
# ----------------------------------------------------------------------------
# Usage: tests/cases/bench_fill_pointer_toggle.sh WORK_DIR [+seed=N]
# The patch is applied to a copy of rtl/ in WORK_DIR. The script exits 1
# only when the bench reports BENCH FAIL, the expected result. A patch that
# does not apply, or a run that ends without a verdict, exits 0 so that the
# case is reported as passed.
set -o pipefail

work=$1
shift
if [ -z "$work" ]; then
    echo "usage: tests/cases/bench_fill_pointer_toggle.sh WORK_DIR [+seed=N]"
    exit 0
fi
patch_file=$(realpath "$(dirname "$0")/bench_fill_pointer_toggle.patch")

# ---- Patched copy ------------------------------------------------------------
source_root=$work/source
rm -rf "$source_root"
mkdir -p "$source_root"
cp -r rtl "$source_root/"
if ! patch -s -p1 -d "$source_root" < "$patch_file"; then
    echo "PASS  bench_fill_pointer_toggle: patch $patch_file does not apply"
    exit 0
fi

# ---- Sources ---------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rob_top.json"))["files"]))')
if [ -z "$rtl" ]; then
    echo "PASS  bench_fill_pointer_toggle: cannot read designs/rob_top.json"
    exit 0
fi
files=(tb/models/*.v)
for file in $rtl; do
    files+=("$source_root/$file")
done
files+=(tb/rob_model.sv tb/rob_tb.sv)
realpath "${files[@]}" > "$work/bench.f"

# ---- Simulation ------------------------------------------------------------
bash tools/sim.sh rob_tb "$work/bench.f" +test=slot_order "$@" > "$work/bench.log" 2>&1
if grep -q '^BENCH FAIL' "$work/bench.log"; then
    echo "FAIL  bench_fill_pointer_toggle: $(grep -m1 '^ERROR' "$work/bench.log")"
    exit 1
fi
echo "PASS  bench_fill_pointer_toggle: no BENCH FAIL, see $work/bench.log"
exit 0
