#!/bin/bash
# ----------------------------------------------------------------------------
# sim.sh : four-state simulation of a testbench
# ----------------------------------------------------------------------------
# Usage: tools/sim.sh TOP FILELIST [+PLUSARG..]
set -eo pipefail

top=$1
filelist=$2
shift 2

# Timing checks stay off, since netlists run with zero-delay cell models.
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps \
    --threads "${THREADS:-4}" "$@"
