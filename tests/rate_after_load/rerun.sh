#!/bin/sh
# ----------------------------------------------------------------------------
# rerun.sh
# Rate test on a bench already built by run.sh
# ----------------------------------------------------------------------------

# Arguments: BUILD_DIR LOG [PLUSARG ...]

set -eu

build=$1
log=$2
shift 2

if [ ! -x "$build/obj/bench" ]; then
  echo "rate_after_load: FAIL: no bench in $build"
  exit 1
fi

"$build/obj/bench" +seed=1 "$@" > "$log" 2>&1 || true
grep -E "ERROR|K1 load|reference cycle|period|input gap|FIGURE" "$log" || true

if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
  echo "rate_after_load: PASS"
  exit 0
fi
echo "rate_after_load: FAIL"
exit 1
