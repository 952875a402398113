#!/bin/bash
# ----------------------------------------------------------------------------
# relaxed_hold_release.sh : relaxed_hold run on the release 1.0 picker
# ----------------------------------------------------------------------------
# Usage: tests/cases/relaxed_hold_release.sh WORK_DIR
# The relaxed_hold run on the RTL patched back to release 1.0's picker
# (tests/cases/patched_bench.sh). Only the wait bound counts, so that a line
# lost for another reason does not stand in for the picker's fault.
exec "$(dirname "$0")/patched_bench.sh" --bench-fail relaxed_hold_release "$1" relaxed_hold \
    '^ERROR edge [0-9]+: relaxed tag [0-9]+ (delivered|still waits) after'
