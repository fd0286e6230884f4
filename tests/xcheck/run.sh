#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh
# Four-state control output check of the top and the lane
# ------------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/verif_checks/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
netlist=${LANE_NETLIST:-$root/build/echidna_lane/synth/synth.v}
top_rtl=${RTL_DIR:-$root/rtl}
case "$netlist" in
    /*) ;;
    *) netlist=$PWD/$netlist ;;
esac

cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
lane_rtl="$top_rtl/echidna_clock_gate.sv $top_rtl/echidna_sram_512x32.sv $top_rtl/echidna_sbox_ti.sv
          $top_rtl/echidna_lane_datapath.sv $top_rtl/echidna_lane.sv"

for file in $cells $srams $lane_rtl "$netlist"; do
    [ -s "$file" ] || { echo "XCHECK FAIL: missing input $file"; exit 1; }
done
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0

run() {
    name=$1
    top=$2
    shift 2
    status=0
    (cd "$build" && "$root/tools/sim.sh" --zero-delay --top "$top" $cells $srams "$@") \
        > "$build/$name.log" 2>&1 || status=$?
    grep -E "ERROR|TEST|checked" "$build/$name.log" || tail -20 "$build/$name.log"
    if [ "$status" -eq 0 ] && grep -q "^TEST PASS" "$build/$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL"
        failed=1
    fi
}

run ce_rtl echidna_ce_xcheck_tb "$top_rtl"/*.sv "$root/tests/xcheck/echidna_ce_xcheck_tb.sv" "$@"
run lane_rtl echidna_lane_xcheck_tb $lane_rtl "$root/tests/xcheck/echidna_lane_xcheck_tb.sv" "$@"
run lane_netlist echidna_lane_xcheck_tb "$netlist" "$root/tests/xcheck/echidna_lane_xcheck_tb.sv" "$@"

if [ $failed -eq 0 ]; then
    echo "XCHECK PASS"
    exit 0
fi
echo "XCHECK FAIL"
exit 1
