#!/bin/bash
# ----------------------------------------------------------------------------
# assert_held_candidate_take.sh : held candidate check on a hold without take
# ----------------------------------------------------------------------------
# Usage: tests/cases/assert_held_candidate_take.sh WORK_DIR
# The relaxed_hold run on the patched RTL (tests/cases/patched_bench.sh), in
# which the assertion in rob_bank_tags must fail.
exec "$(dirname "$0")/patched_bench.sh" assert_held_candidate_take "$1" relaxed_hold \
    'rob_bank_tags\.sv:[0-9]+: Assertion failed'
