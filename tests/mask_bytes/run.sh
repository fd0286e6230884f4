#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Lane mask bytes and admission against the held-byte rule
# ----------------------------------------------------------------------------

# RTL_DIR names another copy of the RTL, such as the patched one of an ECO,
# and SEEDS the seeds to run. Further arguments go to every run of the bench
# (+trace lists every mask byte with its cycle, state and block, and
# +open_load predicts in_ready by the kept-slot rule of release 2.0).

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mask_bytes}
rtl=${RTL_DIR:-rtl}
seeds=${SEEDS:-1 2 3 4}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
cd "$root"

# The bench sets and clears its request flags across calls that wait for a
# clock edge, and Verilator's life optimization dropped some of those writes,
# so it is turned off. The C++ is built at -O0, because the lane's model then
# builds in about a minute instead of ten and runs a seed in about a second.
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 2 \
  -fno-life -fno-life-post -CFLAGS -O0 \
  --top-module echidna_lane_mask_tb --Mdir "$build/obj" -o bench \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  "$rtl"/*.sv \
  tests/mask_bytes/echidna_lane_mask_tb.sv > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "mask_bytes: FAIL: build"
    exit 1
  }

failed=0
for seed in $seeds; do
  log=$build/run_$seed.log
  status=0
  timeout 600 "$build/obj/bench" +seed="$seed" "$@" > "$log" 2>&1 || status=$?
  grep -E "^(ERROR|DIRECTED|CASE|COUNT|SEED)" "$log" || true
  if [ "$status" -eq 124 ]; then
    echo "seed $seed: FAIL: timeout"
    failed=1
  elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "mask_bytes: PASS"
  exit 0
fi
echo "mask_bytes: FAIL"
exit 1
