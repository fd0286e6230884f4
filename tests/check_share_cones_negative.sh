#!/bin/sh
# ------------------------------------------------------------------------------
# check_share_cones_negative.sh
# Share cone check refuses a cone joined to a third share
# ------------------------------------------------------------------------------

# Usage: check_share_cones_negative.sh WORK_DIR NETLIST [options of the check]
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 WORK_DIR NETLIST [options of check_share_cones.py]"
    exit 2
fi
work=$1
netlist=$2
shift 2
check="python3 $(dirname "$0")/check_share_cones.py"
mkdir -p "$work"

# Scripted edit of a copy of the netlist
if ! $check "$@" --write-joined "$work/joined.v" "$netlist" > "$work/joined_edit.log" 2>&1; then
    cat "$work/joined_edit.log"
    echo "FAIL: no joined copy written"
    exit 1
fi
cat "$work/joined_edit.log"
expected=$(sed -n 's/^expect: //p' "$work/joined_edit.log")
if [ -z "$expected" ]; then
    echo "FAIL: the edit names no expected violation"
    exit 1
fi

if $check "$@" "$work/joined.v" > "$work/joined_check.log" 2>&1; then
    echo "FAIL: the check passed $work/joined.v"
    exit 1
fi
if ! grep -qF "VIOLATION $expected" "$work/joined_check.log" || ! tail -n 1 "$work/joined_check.log" | grep -qx FAIL; then
    tail -n 20 "$work/joined_check.log"
    echo "FAIL: the check did not report: $expected"
    exit 1
fi
grep -F "VIOLATION" "$work/joined_check.log"
echo "PASS: the check refused the joined copy"
