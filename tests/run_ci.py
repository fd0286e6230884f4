#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_ci.py
# Steps of continuous integration with a summary
# ------------------------------------------------------------------------------

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

SIGNOFF_GROUPS = "lock,design,bench,coverage,mutants"

STEPS = [
    ("model", "python3 -m pytest -q model"),
    ("kit update list", "make kit-check"),
    ("signoff lane bench",
     f"signoff run signoff/echidna_lane.toml --only {SIGNOFF_GROUPS} -j 4 --out build/ci/signoff_lane"),
    ("signoff top bench",
     f"signoff run signoff/echidna_ce.toml --only {SIGNOFF_GROUPS} -j 8 --out build/ci/signoff_ce"),
    ("lane flow gate", "make ci-lane"),
    ("top flow gate", "make ci-ce"),
    ("lane floorplan targets", "make lane-floorplan-check"),
    ("duplicate datapath", "make check-duplicate"),
    ("duplicate fault on the netlist", "sh tests/duplicate_fault/run.sh"),
    ("four-state reset outputs", "sh tests/xcheck/run.sh"),
    ("mismatch fault at the top", "sh tests/fault/run.sh"),
    ("egress order fault at the top", "sh tests/fault/run.sh +case=order"),
    ("dropped lane result at the top", "sh tests/fault/run.sh +case=drop"),
    ("extra lane result at the top", "sh tests/fault/run.sh +case=extra"),
    ("rate after a K1 load", "sh tests/rate_after_load/run.sh"),
    ("masks after seeding", "sh tests/maskgen/run.sh"),
    ("S-box registers against the model", "sh tests/leakage/run.sh"),
    ("egress faults of release 1.2",
     "make egress-rtl && for case in extra_last key_after_fault fault_alarm; do "
     "RTL_DIR=build/eco/echidna_ce_egress/rtl BUILD_DIR=build/ci/egress_$case "
     "sh tests/egress_fault/run.sh +case=$case || exit 1; done"),
    ("egress margin of release 1.2", "make egress-rtl && make egress-margin"),
    ("egress margin over the top runs", "make egress-margin-survey"),
]


# Tests that fail on the present design and stay in as listed misses. Each runs,
# and its result is printed, but it does not fail the integration run.
KNOWN_MISSES = [
    ("rate in the slower slot pattern",
     "BUILD_DIR=build/ci/rate_slow_pattern sh tests/rate_after_load/run.sh +load_at=1857"),
    ("rate after two loads",
     "BUILD_DIR=build/ci/rate_two_loads sh tests/rate_after_load/run.sh +load_at=1900 +loads=2 +load_gap=325"),
]


def verdict_ok(name, log_text):
    # A partial sign-off run passes only when its last line says so.
    if not name.startswith("signoff"):
        return True
    lines = [line for line in log_text.splitlines() if line.strip()]
    return bool(lines) and lines[-1].startswith("SIGNOFF PARTIAL")


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    passed = 0
    failed = []
    for name, command in STEPS:
        if only and name not in only:
            continue
        log = LOGS / (name.replace(" ", "_") + ".log")
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")
        ok = result.returncode == 0 and verdict_ok(name, text)
        seconds = time.time() - start
        print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {seconds:7.1f} s  ({command})", flush=True)
        if ok:
            passed += 1
        else:
            failed.append(name)
            print("\n".join(text.splitlines()[-25:]), flush=True)
    for name, command in KNOWN_MISSES:
        if only and name not in only:
            continue
        log = LOGS / (name.split(" (")[0].replace(" ", "_") + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        state = "still fails" if result.returncode else "now passes, so its listing must be removed"
        print(f"MISS  {name:34s} {state}  ({command})", flush=True)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
