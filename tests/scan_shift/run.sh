#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh
# Scan shift simulation of the routed lane or top
# ------------------------------------------------------------------------------

set -eu

exec python3 "$(dirname "$0")/scan_shift.py" "$@"
