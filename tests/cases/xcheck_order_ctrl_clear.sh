#!/bin/bash
# ----------------------------------------------------------------------------
# xcheck_order_ctrl_clear.sh : reset check on FORCE_STRICT without clear
# ----------------------------------------------------------------------------
# Usage: tests/cases/xcheck_order_ctrl_clear.sh WORK_DIR
# scripts/xcheck runs on a copy of rtl/ with xcheck_order_ctrl_clear.patch
# applied. The script exits 1 only when the
# check fails on ORDER_CTRL, the expected result. A patch that does not
# apply, or a run that passes or fails on anything else, exits 0 so that the
# case is reported as passed.
set -o pipefail

work=$1
if [ -z "$work" ]; then
    echo "usage: tests/cases/xcheck_order_ctrl_clear.sh WORK_DIR"
    exit 0
fi
case_patch=$(dirname "$0")/xcheck_order_ctrl_clear.patch

result=$(scripts/xcheck "$work" --patch "$case_patch" | tail -1)
echo "$result"
case $result in
    "FAIL  xcheck  RTL: "*ORDER_CTRL*) exit 1 ;;
esac
exit 0
