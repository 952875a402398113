#!/bin/bash
# ----------------------------------------------------------------------------
# grant_fixed_priority.sh : relaxed_bank run on a fixed priority retire grant
# ----------------------------------------------------------------------------
# Usage: tests/cases/grant_fixed_priority.sh WORK_DIR
# The relaxed_bank run on the patched RTL (tests/cases/patched_bench.sh). Only
# the grant round robin bound counts, so that a line lost for another reason
# does not stand in for the grant's fault.
exec "$(dirname "$0")/patched_bench.sh" --bench-fail grant_fixed_priority "$1" relaxed_bank \
    '^ERROR edge [0-9]+: grant round robin: (relaxed|strict) line of tag [0-9]+ delivered as line [0-9]+ after the port opened'
