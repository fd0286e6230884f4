#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Ring reset edges, clear discards and crossing delays
# ----------------------------------------------------------------------------

# Usage: run.sh RTL_DIR BAD_RTL_DIR BUILD_DIR
# RTL_DIR must pass on every seed. BAD_RTL_DIR, whose resets assert at once
# across the domains, must fail on changes between clock edges, and three
# copies of RTL_DIR changed in BUILD_DIR must fail on their own rule each:
# synchronizers of one stage on the edge count, of five stages on the
# delays, and release 2.0's handshake and ring slice
# (tests/cases/release_2_0_ring.patch) on a late clear after short core
# resets.
set -eu

rtl=$1
bad_rtl=$2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mkdir -p "$build"
status=0

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

build_bench() {
    name=$1
    source=$2
    rm -rf "$build/$name/obj"
    mkdir -p "$build/$name"
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module echidna_ring_reset_timing_tb --Mdir "$build/$name/obj" -o bench \
      "$source/echidna_sync.sv" "$source/echidna_reset_sync.sv" "$source/echidna_clock_gate.sv" \
      "$source/echidna_ring_handshake.sv" "$source/echidna_ring_slice.sv" "$source/echidna_ce.sv" \
      "$root/tb/models/sg13g2_slgcp_1.sv" "$here/echidna_core_stubs.sv" \
      "$here/echidna_ring_reset_timing_tb.sv" > "$build/$name/build.log" 2>&1 || {
        tail -20 "$build/$name/build.log"
        echo "$name: build failed"
        return 1
    }
}

# Runs one seed and prints its figures; fails on a crash or a missing verdict
run_bench() {
    name=$1
    seed=$2
    log="$build/$name/seed$seed.log"
    timeout 300 "$build/$name/obj/bench" +seed="$seed" > "$log" 2>&1 || {
        echo "$name seed $seed: bench ended with an error"
        return 1
    }
    grep -q '^SUMMARY errors' "$log" || {
        echo "$name seed $seed: no summary"
        return 1
    }
    # The bench's own verdict is shown as the case's, so that this script
    # prints exactly one line of its final form
    echo "---- $name seed $seed"
    grep -v '^ERROR\|^- \|^SUMMARY\|^ring_reset_timing: ' "$log"
    grep '^ERROR' "$log" | head -3
    echo "$name seed $seed: $(sed -n 's/^ring_reset_timing: //p' "$log")"
}

verdict() {
    grep -h "^ring_reset_timing: " "$build/$1/seed$2.log" 2>/dev/null || echo "none"
}

rule_failed() {
    grep -q "^rule $3: FAIL" "$build/$1/seed$2.log" 2>/dev/null
}

# ----------------------------------------------------------------------------
# Copies with a changed synchronizer or capture
# ----------------------------------------------------------------------------

# Each edit is checked, so that a changed source cannot turn a copy into
# the original.
mutate() {
    name=$1
    file=$2
    shift 2
    rm -rf "$build/$name/rtl"
    mkdir -p "$build/$name"
    cp -r "$rtl" "$build/$name/rtl"
    chmod -R u+w "$build/$name/rtl"
    for edit in "$@"; do
        before=$(cat "$build/$name/rtl/$file")
        sed -i "$edit" "$build/$name/rtl/$file"
        if [ "$before" = "$(cat "$build/$name/rtl/$file")" ]; then
            echo "$name: edit '$edit' changed nothing in $file"
            return 1
        fi
    done
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if build_bench good "$rtl"; then
    for seed in 1 2 3; do
        run_bench good "$seed" || status=1
        [ "$(verdict good "$seed")" = "ring_reset_timing: PASS" ] || {
            echo "good seed $seed: must pass"
            status=1
        }
    done
else
    status=1
fi

expect_fail() {
    name=$1
    rule=$2
    pattern=$3
    run_bench "$name" 1 || true
    if [ "$(verdict "$name" 1)" != "ring_reset_timing: FAIL" ]; then
        echo "$name: must fail"
        status=1
    elif ! rule_failed "$name" 1 "$rule"; then
        echo "$name: rule $rule must fail"
        status=1
    elif ! grep -q "$pattern" "$build/$name/seed1.log"; then
        echo "$name: no line matching '$pattern'"
        status=1
    else
        echo "$name: fails as expected on rule $rule"
    fi
}

if build_bench release_1_3_1 "$bad_rtl"; then
    expect_fail release_1_3_1 'R38 edge counts' 'ERROR .*changed between'
else
    status=1
fi

if mutate sync_one_stage echidna_sync.sv 's/q    <= meta;/q    <= d;/' &&
   build_bench sync_one_stage "$build/sync_one_stage/rtl"; then
    expect_fail sync_one_stage 'R38 edge counts' 'ERROR .*cleared at edge 2 after the fall'
else
    status=1
fi

if mutate sync_five_stages echidna_sync.sv \
     's/logic meta;/logic meta;\n  logic [2:0] extra;/' \
     "s/meta <= 1'b0;/meta <= 1'b0;\n      extra <= '0;/" \
     's/q    <= meta;/extra <= {extra[1:0], meta};\n      q    <= extra[2];/' &&
   build_bench sync_five_stages "$build/sync_five_stages/rtl"; then
    expect_fail sync_five_stages 'R39 delays' 'ERROR .*delay .* over'
else
    status=1
fi

# Release 2.0's handshake, whose target took a stale request as seen, which
# a core reset of 100 to 130 ns let through as a late clear, with release
# 2.0's ring slice
if mutate stale_request echidna_ring_handshake.sv &&
   patch -s -f -p2 -d "$build/stale_request/rtl" < "$root/tests/cases/release_2_0_ring.patch" &&
   build_bench stale_request "$build/stale_request/rtl"; then
    expect_fail stale_request 'R36 count clears' 'reset 100-130 ns: .* applied late [1-9]'
else
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "ring_reset_timing: PASS"
else
    echo "ring_reset_timing: FAIL"
fi
exit "$status"
