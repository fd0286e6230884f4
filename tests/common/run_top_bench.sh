#!/bin/sh
# ----------------------------------------------------------------------------
# run_top_bench.sh
# Build and run a project bench of the top
# ----------------------------------------------------------------------------

# Arguments: NAME TOP BENCH_FILE LOG_PATTERN [PLUSARG ...]
# RTL_DIR names another copy of the RTL, such as the patched one of an ECO,
# and EXTRA_SOURCES further files, such as a bound monitor.

set -eu

name=$1
top=$2
bench=$3
pattern=$4
shift 4

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/$name}
rtl=${RTL_DIR:-rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 4 \
  --top-module "$top" --Mdir "$build/obj" -o bench \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  "$rtl"/*.sv \
  tb/echidna_sm4_ref.sv tb/echidna_ce_ring_master.sv tb/echidna_ce_env.sv \
  "$bench" ${EXTRA_SOURCES:-} > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "$name: FAIL: build"
    exit 1
  }

"$build/obj/bench" +seed=1 "$@" > "$build/run.log" 2>&1 || true
grep -E "$pattern" "$build/run.log" || true

if grep -q "^BENCH PASS$" "$build/run.log" && ! grep -q "BENCH FAIL\|ERROR" "$build/run.log"; then
  echo "$name: PASS"
  exit 0
fi
echo "$name: FAIL"
exit 1
