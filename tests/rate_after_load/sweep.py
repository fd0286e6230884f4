#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sweep.py
# Rate and held-result margin over K1 load times
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
MONITOR = ROOT / "tests" / "egress_margin" / "echidna_egress_margin_monitor.sv"
BENCH = "tests/rate_after_load/echidna_ce_rate_tb.sv"
PERIOD_LIMIT = 2068
LEAST_MARGIN = 4
RUN_TIMEOUT = 300

PERIOD = re.compile(r"unit (\d+) header at \d+, last beat at \d+, period (\d+) \(checked\)$")
RATE = re.compile(r"^FIGURE rate_after_load_bits_per_kcycle (\d+)$")
LEAST = re.compile(r"^MARGIN least (\d+|none) .*pairs (\d+) overruns (\d+)$")
FAULT = re.compile(r"^MARGIN egress fault from cycle (\d+)$")


# ==============================================================================
# Grids
# ==============================================================================

# Start times count from the first block taken by a lane, and the gap of a
# pair or triple from the cycle in which the previous load was read back as
# valid. Triples take one more unit, so that four units are still checked
# after the latest third load.
def sweeps():
    single = [f"+load_at={start}" for start in range(0, 5002, 3)]
    pairs = [f"+load_at={start} +loads=2 +load_gap={gap}"
             for start in range(0, 3001, 50) for gap in range(0, 601, 25)]
    triples = [f"+load_at={start} +loads=3 +load_gap={gap} +units=11"
               for start in range(0, 3001, 200) for gap in range(0, 601, 20)]
    return {"single": single, "pairs": pairs, "triples": triples}


# ==============================================================================
# One run
# ==============================================================================

def parse(text):
    result = {"passed": "\nBENCH PASS\n" in f"\n{text}\n" and "BENCH FAIL" not in text and " ERROR " not in text,
              "periods": [], "rate": None, "least": None, "overruns": None, "fault": None}
    for line in text.splitlines():
        line = line.strip()
        match = PERIOD.search(line)
        if match:
            result["periods"].append(int(match.group(2)))
        match = RATE.match(line)
        if match:
            result["rate"] = int(match.group(1))
        match = LEAST.match(line)
        if match:
            result["least"] = -1 if match.group(1) == "none" else int(match.group(1))
            result["overruns"] = int(match.group(3))
        match = FAULT.match(line)
        if match:
            result["fault"] = int(match.group(1))
    return result


def problems(result):
    found = []
    if result.get("crash"):
        found.append(result["crash"])
    if not result["passed"]:
        found.append("bench failed")
    if not result["periods"]:
        found.append("no checked unit")
    elif max(result["periods"]) > PERIOD_LIMIT:
        found.append(f"unit of {max(result['periods'])} cycles")
    if result["rate"] is None:
        found.append("no rate figure")
    if result["least"] is None:
        found.append("no margin line")
    elif result["least"] < 0:
        found.append("no margin measured")
    elif result["least"] < LEAST_MARGIN:
        found.append(f"margin {result['least']}")
    if result["overruns"]:
        found.append(f"{result['overruns']} overruns")
    if result["fault"] is not None:
        found.append(f"egress fault at cycle {result['fault']}")
    return found


def run(binary, plusargs, log):
    command = [str(binary), "+seed=1"] + plusargs.split()
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=RUN_TIMEOUT)
        text = done.stdout.decode(errors="replace")
        crash = None if done.returncode == 0 else f"exit code {done.returncode}"
    except subprocess.TimeoutExpired:
        text = ""
        crash = f"no end within {RUN_TIMEOUT} s"
    log.write_text(text)
    result = parse(text)
    result["crash"] = crash
    return result


# ==============================================================================
# Sweep
# ==============================================================================

def summary(name, plusargs, results):
    failed = [(args, found) for args, result in zip(plusargs, results) if (found := problems(result))]
    periods = [(max(result["periods"]), args) for args, result in zip(plusargs, results) if result["periods"]]
    rates = [result["rate"] for result in results if result["rate"] is not None]
    margins = [(result["least"], args) for args, result in zip(plusargs, results)
               if result["least"] is not None and result["least"] >= 0]

    print(f"{name}: {len(results)} runs, {len(failed)} failed")
    if periods:
        slowest, where = max(periods)
        print(f"{name}: slowest checked unit {slowest} cycles ({where}), limit {PERIOD_LIMIT}")
    if rates:
        print(f"{name}: engine rate {min(rates)} to {max(rates)} bits per 1,000 cycles")
    if margins:
        least, where = min(margins)
        count = sum(1 for margin, _ in margins if margin == least)
        print(f"{name}: least held-result margin {least} cycles ({where}, {count} runs), least allowed {LEAST_MARGIN}")
    for args, found in failed[:20]:
        print(f"{name}: FAIL {args}: {', '.join(found)}")
    if len(failed) > 20:
        print(f"{name}: {len(failed) - 20} more failed runs")
    return not failed and bool(periods) and bool(rates) and bool(margins)


def main():
    grids = sweeps()
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL copy to sweep")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--sweep", nargs="+", choices=sorted(grids), default=["single", "pairs", "triples"])
    parser.add_argument("--every", type=int, default=1, help="run only every Nth point of each grid")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Bench with the margin monitor bound in, built once
    env = dict(os.environ, RTL_DIR=str(Path(args.rtl).resolve()), EXTRA_SOURCES=str(MONITOR),
               BUILD_DIR=str(build / "bench"))
    binary = build / "bench" / "obj" / "bench"
    if binary.exists():
        binary.unlink()
    with open(build / "bench_build.log", "w") as handle:
        subprocess.run(["sh", "tests/common/run_top_bench.sh", "rate_sweep", "echidna_ce_rate_tb", BENCH, "^$",
                        "+no_load"], cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if not binary.exists():
        print(f"sweep: FAIL: no bench binary, see {build / 'bench_build.log'}")
        return 1

    passed = True
    for name in args.sweep:
        plusargs = grids[name][::args.every]
        logs = build / name
        logs.mkdir(exist_ok=True)
        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: run(binary, item[1], logs / f"run_{item[0]:04d}.log"),
                                    enumerate(plusargs)))

        with open(build / f"{name}.csv", "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["run", "plusargs", "passed", "slowest_checked", "rate", "least_margin", "problems"])
            for index, (item, result) in enumerate(zip(plusargs, results)):
                table.writerow([index, item, result["passed"], max(result["periods"], default=""),
                                result["rate"] if result["rate"] is not None else "",
                                result["least"] if result["least"] is not None else "",
                                "; ".join(problems(result))])
        passed &= summary(name, plusargs, results)
        print(f"{name}: {time.monotonic() - start:.0f} s with {args.jobs} jobs")

    print("sweep: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
