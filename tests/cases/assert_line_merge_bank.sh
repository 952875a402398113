#!/bin/bash
# ----------------------------------------------------------------------------
# assert_line_merge_bank.sh : line merge check on the wrong bank
# ----------------------------------------------------------------------------
# Usage: tests/cases/assert_line_merge_bank.sh WORK_DIR
# The workload run on the patched RTL (tests/cases/patched_bench.sh), in
# which the assertion in rob_host_out must fail.
exec "$(dirname "$0")/patched_bench.sh" assert_line_merge_bank "$1" workload \
    'rob_host_out\.sv:[0-9]+: Assertion failed'
