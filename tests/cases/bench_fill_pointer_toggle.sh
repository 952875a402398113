#!/bin/bash
# ----------------------------------------------------------------------------
# bench_fill_pointer_toggle.sh : slot_order run on a toggling fill pointer
# ----------------------------------------------------------------------------
# Usage: tests/cases/bench_fill_pointer_toggle.sh WORK_DIR [+seed=N]
# The slot_order run on the patched RTL in the project's four-state
# simulator (tests/cases/patched_bench.sh). Any error that ends in BENCH
# FAIL counts.
work=$1
shift
exec "$(dirname "$0")/patched_bench.sh" --four-state --bench-fail \
    bench_fill_pointer_toggle "$work" slot_order '^ERROR' "$@"
