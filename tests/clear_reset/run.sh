#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# REFUSED_COUNT after a clear and a short core reset, at the block's ports
# ----------------------------------------------------------------------------

# Usage: run.sh RTL_DIR BUILD_DIR
# RTL_DIR must read 1 in every trial of every seed. A copy of RTL_DIR with
# release 2.0's ring slice and handshake (tests/cases/release_2_0_ring.patch)
# must read 0 in at least one trial, and every seed of both must end with its
# summary line.
set -eu

rtl=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seeds="1 2 3 4 5 6 7 8"
trials=36

mkdir -p "$build"
build=$(cd "$build" && pwd)
status=0

build_bench() {
    name=$1
    source=$2
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    # The shared script runs the bench once after building, which +build_only ends at once
    (cd "$root" && BUILD_DIR="$build/$name" RTL_DIR="$source" sh tests/common/run_top_bench.sh clear_reset \
        echidna_ce_clear_reset_tb tests/clear_reset/echidna_ce_clear_reset_tb.sv '^$' +build_only \
        > "$build/$name/bench_build.log" 2>&1) || true
    if [ ! -x "$build/$name/obj/bench" ]; then
        tail -20 "$build/$name/build.log" 2>/dev/null || true
        echo "$name: no bench binary"
        return 1
    fi
}

# Runs the seeds four at a time; a seed without its summary line is a failure
run_seeds() {
    name=$1
    running=0
    for seed in $seeds; do
        (cd "$root" && timeout 900 "$build/$name/obj/bench" +seed="$seed" +trials="$trials" \
            > "$build/$name/seed$seed.log" 2>&1; echo "$?" > "$build/$name/seed$seed.rc") &
        running=$((running + 1))
        if [ "$running" -eq 4 ]; then
            wait
            running=0
        fi
    done
    wait
    for seed in $seeds; do
        log="$build/$name/seed$seed.log"
        summary=$(sed -n 's/^SUMMARY trials \([0-9]*\) zeroed \([0-9]*\) other \([0-9]*\)$/\1 \2 \3/p' "$log")
        if [ -z "$summary" ]; then
            echo "$name seed $seed: no summary line (exit code $(cat "$build/$name/seed$seed.rc"))"
            tail -5 "$log"
            return 1
        fi
        set -- $summary
        if [ "$1" -ne "$trials" ]; then
            echo "$name seed $seed: $1 trials, $trials asked"
            return 1
        fi
        verdict=$(grep -c '^BENCH PASS$' "$log" || true)
        errors=$(grep -c ' ERROR ' "$log" || true)
        echo "$name seed $seed: $1 trials, $2 read 0, $3 read another wrong value, $errors errors," \
             "$([ "$verdict" -eq 1 ] && echo 'BENCH PASS' || echo 'no BENCH PASS')"
    done
}

total_zeroed() {
    name=$1
    sum=0
    for seed in $seeds; do
        zeroed=$(sed -n 's/^SUMMARY trials [0-9]* zeroed \([0-9]*\) other [0-9]*$/\1/p' "$build/$name/seed$seed.log")
        sum=$((sum + zeroed))
    done
    echo "$sum"
}

# ----------------------------------------------------------------------------
# The design: every seed passes
# ----------------------------------------------------------------------------

if build_bench good "$rtl" && run_seeds good; then
    for seed in $seeds; do
        log="$build/good/seed$seed.log"
        if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\| ERROR ' "$log"; then
            echo "good seed $seed: FAIL"
            grep ' ERROR ' "$log" | head -5
            status=1
        fi
    done
else
    status=1
fi

# ----------------------------------------------------------------------------
# Release 2.0's ring files: some trial reads 0
# ----------------------------------------------------------------------------

rm -rf "$build/release_2_0_rtl"
cp -r "$rtl" "$build/release_2_0_rtl"
chmod -R u+w "$build/release_2_0_rtl"
if patch -s -f -p2 -d "$build/release_2_0_rtl" < "$root/tests/cases/release_2_0_ring.patch" &&
   build_bench release_2_0 "$build/release_2_0_rtl" && run_seeds release_2_0; then
    zeroed=$(total_zeroed release_2_0)
    if [ "$zeroed" -gt 0 ]; then
        echo "release_2_0: $zeroed trials read 0, as they must"
    else
        echo "release_2_0: no trial read 0, but this copy must fail"
        status=1
    fi
else
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "clear_reset: PASS"
else
    echo "clear_reset: FAIL"
fi
exit "$status"
