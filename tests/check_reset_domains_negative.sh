#!/bin/sh
# ------------------------------------------------------------------------------
# check_reset_domains_negative.sh
# Reset check refuses the bad case, passes the mended one
# ------------------------------------------------------------------------------

# Usage: check_reset_domains_negative.sh WORK_DIR [LIBERTY ...]
set -eu

if [ $# -lt 1 ]; then
    echo "usage: $0 WORK_DIR [LIBERTY ...]"
    exit 2
fi
work=$1
shift
here=$(dirname "$0")
root=$(cd "$here/.." && pwd)
if [ $# -eq 0 ]; then
    set -- "$root/build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
fi
libs=""
for lib in "$@"; do
    libs="$libs --liberty $lib"
done
mkdir -p "$work"

run() {
    netlist=$1
    shift
    python3 "$here/check_reset_domains.py" "$netlist" $libs \
        --reset rst_n --reset ring_rst_n \
        --constant test_mode=0 --constant scan_en=0 \
        --exempt '*u_data_sync.meta=first stage of the data synchronizer' "$@"
}

# Bad case: exactly the two crossings
status=0
run "$here/cases/reset_domains_bad.v" > "$work/reset_domains_bad.log" 2>&1 || status=$?
cat "$work/reset_domains_bad.log"
if [ "$status" -eq 0 ] || ! tail -n 1 "$work/reset_domains_bad.log" | grep -qx "check_reset_domains: FAIL"; then
    echo "FAIL: the check did not refuse reset_domains_bad.v"
    exit 1
fi
for expected in "VIOLATION ring_rst_n clk capture <- source via D" \
                "VIOLATION ring_rst_n clk gated <- source via enable u_gate/GATE" \
                "2 violations (rst_n 0, ring_rst_n 2)"; do
    if ! grep -qF "$expected" "$work/reset_domains_bad.log"; then
        echo "FAIL: reset_domains_bad.v did not give: $expected"
        exit 1
    fi
done
if grep -q "^ERROR" "$work/reset_domains_bad.log"; then
    echo "FAIL: reset_domains_bad.v was refused for an error, not only for its crossings"
    exit 1
fi

# Mended case
status=0
run "$here/cases/reset_domains_good.v" > "$work/reset_domains_good.log" 2>&1 || status=$?
cat "$work/reset_domains_good.log"
if [ "$status" -ne 0 ] || ! tail -n 1 "$work/reset_domains_good.log" | grep -qx "check_reset_domains: PASS"; then
    echo "FAIL: the check refused reset_domains_good.v"
    exit 1
fi
if ! grep -qF "1 crossings waived" "$work/reset_domains_good.log"; then
    echo "FAIL: the synchronizer exemption waived nothing in reset_domains_good.v"
    exit 1
fi

# An exemption that matches no register
status=0
run "$here/cases/reset_domains_good.v" --exempt 'u_absent.meta=no such register' \
    > "$work/reset_domains_unused.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -qF "exemption u_absent.meta matches no register" "$work/reset_domains_unused.log"; then
    cat "$work/reset_domains_unused.log"
    echo "FAIL: the check accepted an exemption that matches nothing"
    exit 1
fi
echo "PASS: reset check refused the bad case and the unused exemption, and passed the mended case"
