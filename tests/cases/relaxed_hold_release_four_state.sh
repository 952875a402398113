#!/bin/bash
# ----------------------------------------------------------------------------
# relaxed_hold_release_four_state.sh : relaxed_hold on release 1.0, four-state
# ----------------------------------------------------------------------------
# Usage: tests/cases/relaxed_hold_release_four_state.sh WORK_DIR
# The relaxed_hold run on the RTL with the patch of relaxed_hold_release.sh,
# in the project's four-state simulator (tests/cases/patched_bench.sh). Only
# the wait bound counts, as in relaxed_hold_release.sh.
exec "$(dirname "$0")/patched_bench.sh" --four-state --bench-fail --patch relaxed_hold_release \
    relaxed_hold_release_four_state "$1" relaxed_hold \
    '^ERROR edge [0-9]+: relaxed tag [0-9]+ (delivered|still waits) after'
