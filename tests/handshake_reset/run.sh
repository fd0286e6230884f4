#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Ring handshake under independent random resets
# ----------------------------------------------------------------------------

# Usage: run.sh RTL_DIR BUILD_DIR
# Both directions of the ring slice's crossings, and equal clocks, with
# resets of 100 to 300 ns on either side, and of up to 3 us, must commit no
# cleared, unstable or stale capture, must raise no request on a high
# acknowledge, must take no request raised before the target's reset and
# must resume after the last reset. With the qualification forced off the
# bench must report errors, and release 2.0's handshake
# (tests/cases/release_2_0_ring.patch, which also holds release 2.0's ring
# slice) must take requests across a reset.
set -eu

rtl=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mkdir -p "$build"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module echidna_handshake_reset_tb --Mdir "$build/obj" -o bench \
  "$rtl/echidna_sync.sv" "$rtl/echidna_reset_sync.sv" "$rtl/echidna_clock_gate.sv" \
  "$rtl/echidna_ring_handshake.sv" "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$here/echidna_handshake_reset_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "handshake_reset: FAIL: build"
    exit 1
  }

status=0
run() {
    name=$1
    shift
    "$build/obj/bench" "$@" > "$build/$name.log" 2>&1 || true
    echo "$name: $(grep '^commits' "$build/$name.log" || echo 'no summary')"
    grep "^handshake_reset:" "$build/$name.log" || echo "handshake_reset: no verdict"
}

for seed in 1 2 3 4; do
    for clocks in "+source_period=10 +target_period=50" "+source_period=50 +target_period=10" \
                  "+source_period=40 +target_period=40"; do
        name="seed${seed}_$(echo "$clocks" | tr -dc '0-9_' | tr -s '_')"
        run "$name" +seed=$seed $clocks
        grep -qx 'handshake_reset: PASS' "$build/$name.log" || status=1
    done
    for clocks in "+source_period=10 +target_period=50" "+source_period=50 +target_period=10"; do
        name="seed${seed}_long_$(echo "$clocks" | tr -dc '0-9_' | tr -s '_')"
        run "$name" +seed=$seed $clocks +max_reset=3000 +resets=1000
        grep -qx 'handshake_reset: PASS' "$build/$name.log" || status=1
    done
    run "seed${seed}_unqualified" +seed=$seed +source_period=50 +target_period=10 +no_qualify
    grep -qx 'handshake_reset: FAIL' "$build/seed${seed}_unqualified.log" || status=1
    grep -q 'ERROR .*committed' "$build/seed${seed}_unqualified.log" || status=1
done

# Earlier handshake, whose target took a stale request after a short reset
rm -rf "$build/stale_request"
mkdir -p "$build/stale_request"
cp "$rtl"/echidna_sync.sv "$rtl"/echidna_reset_sync.sv "$rtl"/echidna_clock_gate.sv \
   "$rtl"/echidna_ring_handshake.sv "$rtl"/echidna_ring_slice.sv "$build/stale_request/"
chmod u+w "$build/stale_request"/*.sv
if patch -s -f -p2 -d "$build/stale_request" < "$root/tests/cases/release_2_0_ring.patch" &&
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
     --top-module echidna_handshake_reset_tb --Mdir "$build/stale_request/obj" -o bench \
     "$build/stale_request/echidna_sync.sv" "$build/stale_request/echidna_reset_sync.sv" \
     "$build/stale_request/echidna_clock_gate.sv" "$build/stale_request/echidna_ring_handshake.sv" \
     "$root/tb/models/sg13g2_slgcp_1.sv" "$here/echidna_handshake_reset_tb.sv" \
     > "$build/stale_request/build.log" 2>&1; then
    "$build/stale_request/obj/bench" +seed=1 +source_period=50 +target_period=10 \
        > "$build/stale_request.log" 2>&1 || true
    echo "stale_request: $(grep '^commits' "$build/stale_request.log" || echo 'no summary')"
    grep -qx 'handshake_reset: FAIL' "$build/stale_request.log" || status=1
    grep -q 'ERROR .*took a request raised' "$build/stale_request.log" || status=1
else
    tail -20 "$build/stale_request/build.log"
    echo "stale_request: build or patch failed"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "handshake_reset: PASS"
else
    echo "handshake_reset: FAIL"
fi
exit "$status"
