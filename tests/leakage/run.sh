#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Masked S-box registers against the share model
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/leakage}
python=${PYTHON:-python3}
RTL_DIR=${RTL_DIR:-rtl}
SHARING=${SHARING:-1.3}

mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module echidna_sbox_ti_tb --Mdir "$build/obj" -o bench \
  tb/models/sg13g2_slgcp_1.sv "$RTL_DIR/echidna_clock_gate.sv" "$RTL_DIR/echidna_sbox_ti.sv" \
  tests/leakage/echidna_sbox_ti_tb.sv > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "leakage: FAIL: build"
    exit 1
  }

"$build/obj/bench" +seed="${SEED:-1}" "$@" > "$build/run.log" 2>&1 || {
  tail -20 "$build/run.log"
  echo "leakage: FAIL: bench"
  exit 1
}

if grep -q "^BENCH DONE$" "$build/run.log" && "$python" -m model.leakage --trace "$build/run.log" --sharing "$SHARING"; then
  echo "leakage: PASS"
  exit 0
fi
echo "leakage: FAIL"
exit 1
