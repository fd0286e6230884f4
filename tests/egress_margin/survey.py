#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# survey.py
# Held-result margins over the top-level runs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
MONITOR = ROOT / "tests" / "egress_margin" / "echidna_egress_margin_monitor.sv"
DERIVED_LEAST = 4

LEAST = re.compile(r"^MARGIN least (\d+|none) .*pairs (\d+) overruns (\d+)$")
FAULT = re.compile(r"^MARGIN egress fault from cycle (\d+)$")

# Project tests of the top, by bench: the folder of its script, then each
# run's name, plusargs and whether it forces a fault into the design. Each
# bench is built once by its script, whose first run it also is, and its
# other runs reuse the binary. Scripts under the fault folder come from the
# tests copy given by --fault-tests, which holds the expectations of the
# release.
PROJECT_TESTS = [
    ("fault", [("fault mismatch", "", True),
               ("fault order", "+case=order", True),
               ("fault drop", "+case=drop", True),
               ("fault extra", "+case=extra", True)]),
    ("rate_after_load", [("rate after a K1 load", "", False),
                         ("rate without a load", "+no_load", False)]),
    ("maskgen", [("masks after seeding", "", False)]),
    ("egress_fault", [("egress extra_last", "+case=extra_last", True),
                      ("egress key_after_fault", "+case=key_after_fault", True),
                      ("egress fault_alarm", "+case=fault_alarm", True)]),
    ("egress_margin", [("egress margin", "", False)]),
]


def parse(log):
    text = log.read_text(errors="replace") if log.exists() else ""
    least = pairs = overruns = None
    fault = None
    for line in text.splitlines():
        line = line.strip()
        match = LEAST.match(line)
        if match:
            least = None if match.group(1) == "none" else int(match.group(1))
            pairs = int(match.group(2))
            overruns = int(match.group(3))
        match = FAULT.match(line)
        if match:
            fault = int(match.group(1))
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text and " ERROR " not in text
    return {"seen": pairs is not None, "least": least, "pairs": pairs, "overruns": overruns,
            "fault": fault, "passed": passed}


def run(command, env, log):
    with open(log, "w") as handle:
        subprocess.run(command, shell=True, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL copy to survey")
    parser.add_argument("--fault-tests", required=True, help="tests copy that holds the fault benches")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--run-args", action="append", default=[], metavar="RUN=PLUSARGS",
                        help="plusargs in place of a project run's own, for a release whose directed cases "
                             "need other timing")
    args = parser.parse_args()

    # Runs given other plusargs
    names = {name for _, runs in PROJECT_TESTS for name, _, _ in runs}
    replaced = {}
    for item in args.run_args:
        name, _, plusargs = item.partition("=")
        if name not in names:
            print(f"survey: FAIL: no project run named {name!r}")
            return 1
        replaced[name] = plusargs

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, RTL_DIR=str(Path(args.rtl).resolve()), EXTRA_SOURCES=str(MONITOR))
    design = json.loads((ROOT / "designs" / "echidna_ce.json").read_text())
    bench_runs = design["bench"]["plusargs"]

    # The sign-off bench is built once with the monitor bound in, and each
    # project bench by its own script
    fault_tests = Path(args.fault_tests).resolve()
    builds = [("bench", f"sh tests/common/run_top_bench.sh survey_bench echidna_ce_tb tb/echidna_ce_tb.sv '^$' "
                        f"{bench_runs[0]}", dict(env, BUILD_DIR=str(build / "bench")))]
    for folder, runs in PROJECT_TESTS:
        scripts = fault_tests if folder == "fault" else ROOT / "tests"
        build_env = dict(env, BUILD_DIR=str(build / folder))
        if folder == "egress_margin":
            build_env["EXTRA_SOURCES"] = ""
        builds.append((folder, f"sh {scripts / folder / 'run.sh'} {runs[0][1]}", build_env))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda job: run(job[1], job[2], build / f"{job[0]}_build.log"), builds))

    jobs = []
    binary = build / "bench" / "obj" / "bench"
    for index, plusargs in enumerate(bench_runs):
        jobs.append((f"bench {plusargs}", f"{binary} {plusargs}", build / f"bench_{index}.log", False))
    for folder, runs in PROJECT_TESTS:
        binary = build / folder / "obj" / "bench"
        for name, plusargs, forced in runs:
            if name in replaced:
                plusargs = replaced[name]
                print(f"{name}: run with {plusargs}")
            tag = re.sub(r"\W+", "_", name)
            jobs.append((name, f"{binary} +seed=1 {plusargs}", build / f"{tag}.log", forced))
    missing = [job[0] for job in builds if not (build / job[0] / "obj" / "bench").exists()]
    if missing:
        print(f"survey: FAIL: no binary for {', '.join(missing)}")
        return 1

    with ThreadPoolExecutor(max_workers=2 * args.jobs) as pool:
        list(pool.map(lambda job: run(job[1], env, job[2]), jobs))

    failures = []
    legal_least = None
    print(f"{'Run':78s} {'Test':5s} {'Least':>5s} {'Pairs':>6s} {'Overruns':>8s}  Fault")
    for name, _, log, forced in jobs:
        result = parse(log)
        if not result["seen"]:
            failures.append(f"{name}: no margin line")
            print(f"{name:78s} {'':5s} {'-':>5s}")
            continue
        least = "none" if result["least"] is None else str(result["least"])
        fault = "-" if result["fault"] is None else f"cycle {result['fault']}"
        print(f"{name:78s} {'pass' if result['passed'] else 'FAIL':5s} {least:>5s} {result['pairs']:6d} "
              f"{result['overruns']:8d}  {fault}")
        if not result["passed"]:
            failures.append(f"{name}: the test failed")
        if not forced:
            if result["overruns"] or result["fault"] is not None:
                failures.append(f"{name}: egress fault under legal traffic")
            if result["least"] is not None:
                legal_least = result["least"] if legal_least is None else min(legal_least, result["least"])

    print(f"least margin under legal traffic: {legal_least}, derived least {DERIVED_LEAST}")
    if legal_least is None:
        failures.append("no margin measured under legal traffic")
    elif legal_least < DERIVED_LEAST:
        failures.append(f"a margin of {legal_least} lies below the derived least of {DERIVED_LEAST}")
    for failure in failures:
        print(f"survey: {failure}")
    print("survey: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
