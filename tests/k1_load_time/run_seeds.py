#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_seeds.py
# K1 load times over fixed seeds
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = "tests/k1_load_time/echidna_ce_k1_time_tb.sv"
TOP = "echidna_ce_k1_time_tb"
NAME = "k1_load_time"
K1_LIMIT = 400
T0_CLEAR = 320
SEEDS = [1, 2, 3, 4]
LOADS = 200
RUN_TIMEOUT = 900

LOAD = re.compile(r"\bLOAD (\d+) word 12 cycle (\d+) after header (-?\d+) next first word cycle (\d+) "
                  r"T (-?\d+) (measured|discarded)(, .*)?$")
IDLE = re.compile(r"\bIDLE word 12 cycle \d+ next first word cycle \d+ T (-?\d+)$")
SKIP = re.compile(r"\bLOAD skipped at cycle \d+")
SUMMARY = re.compile(r"^SUMMARY measured (\d+) skipped_early_header (\d+) discarded_before (\d+) "
                     r"discarded_during (\d+) longest (-?\d+) shortest (-?\d+) over_limit (\d+)$")
RATE = re.compile(r"^RATE units (\d+) cycles (\d+) bits_per_kcycle (\d+) slowest_period (\d+)$")


# ==============================================================================
# One seed
# ==============================================================================

def parse(text):
    result = {"times": [], "late_headers": [], "idle": None, "skips": 0, "summary": None, "rate": None,
              "errors": [], "passed": "\nBENCH PASS\n" in f"\n{text}\n" and "BENCH FAIL" not in text}
    for line in text.splitlines():
        line = line.strip()
        match = LOAD.search(line)
        if match and match.group(6) == "measured":
            result["times"].append(int(match.group(5)))
            if match.group(7):
                result["late_headers"].append(int(match.group(5)))
        match = IDLE.search(line)
        if match:
            result["idle"] = int(match.group(1))
        if SKIP.search(line):
            result["skips"] += 1
        match = SUMMARY.match(line)
        if match:
            result["summary"] = [int(value) for value in match.groups()]
        match = RATE.match(line)
        if match:
            result["rate"] = [int(value) for value in match.groups()]
        if " ERROR " in line:
            result["errors"].append(line)
    return result


def run(binary, seed, loads, log):
    command = [str(binary), f"+seed={seed}", f"+loads={loads}"]
    start = time.monotonic()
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
    result["seconds"] = time.monotonic() - start
    return result


def problems(result):
    found = []
    if result["crash"]:
        found.append(result["crash"])
    if result["idle"] is None:
        found.append("no load with idle lanes")
    if result["summary"] is None:
        found.append("no summary line")
        return found
    measured, _, _, _, _, _, over = result["summary"]
    if measured == 0:
        found.append("no load measured")
    if measured != len(result["times"]):
        found.append(f"{len(result['times'])} load lines for {measured} measured")
    slow = sum(1 for value in result["times"] if value > K1_LIMIT)
    if slow != over:
        found.append(f"{slow} load lines over the limit, summary says {over}")
    if slow:
        found.append(f"{slow} loads over {K1_LIMIT} cycles")
    others = [line for line in result["errors"] if "K1 load with word 12" not in line]
    if others:
        found.append(f"{len(others)} other errors")
    if not result["passed"]:
        found.append("bench failed")
    return found


# ==============================================================================
# Figures
# ==============================================================================

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def distribution(values):
    if not values:
        return "none"
    points = ", ".join(f"p{int(100 * fraction)} {percentile(values, fraction)}" for fraction in (0.5, 0.9, 0.99))
    return f"min {min(values)}, {points}, max {max(values)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=SEEDS)
    parser.add_argument("--loads", type=int, default=LOADS, help="K1 loads measured per seed")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    build = Path(os.environ.get("BUILD_DIR", ROOT / "build" / NAME)).resolve()
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "obj" / "bench"
    if binary.exists():
        binary.unlink()

    # Build only, so that the seeds can run side by side
    start = time.monotonic()
    with open(build / "bench_build.log", "w") as handle:
        subprocess.run(["sh", "tests/common/run_top_bench.sh", NAME, TOP, BENCH, "^$", "+build_only"],
                       cwd=ROOT, env=dict(os.environ, BUILD_DIR=str(build)), stdout=handle,
                       stderr=subprocess.STDOUT)
    if not binary.exists():
        print(f"{NAME}: no bench binary, see {build / 'bench_build.log'}")
        print(f"{NAME}: FAIL")
        return 1
    print(f"{NAME}: bench built in {time.monotonic() - start:.0f} s")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = list(pool.map(lambda seed: run(binary, seed, args.loads, build / f"seed_{seed}.log"), args.seeds))

    passed = True
    times = []
    late = []
    for seed, result in zip(args.seeds, results):
        found = problems(result)
        passed &= not found
        times += result["times"]
        late += result["late_headers"]
        if result["summary"]:
            measured, skipped, before, during, longest, _, over = result["summary"]
            line = (f"seed {seed}: idle T {result['idle']}, {measured} loads measured, "
                    f"{skipped} skipped (header earlier than due), {before + during} discarded "
                    f"({before} with a header within {T0_CLEAR} cycles before word 12, {during} with one in the "
                    f"expansion), max T {longest}, {over} over {K1_LIMIT}")
        else:
            line = f"seed {seed}: no summary"
        if result["rate"]:
            units, cycles, rate, slowest = result["rate"]
            line += f", {units} units in {cycles} cycles ({rate} bits per 1,000 cycles, slowest period {slowest})"
        print(f"{line}, {result['seconds']:.0f} s")
        for problem in found:
            print(f"seed {seed}: {problem}")
        for error in [line for line in result["errors"] if "K1 load with word 12" not in line][:5]:
            print(f"seed {seed}: {error}")

    slow = sorted(value for value in times if value > K1_LIMIT)
    print(f"all seeds: {len(times)} loads measured, T {distribution(times)}, {len(slow)} over {K1_LIMIT}"
          + (f" ({', '.join(str(value) for value in slow)})" if slow else ""))
    if slow:
        clean = len(slow) - sum(1 for value in late if value > K1_LIMIT)
        print(f"all seeds: {clean} of the {len(slow)} loads over {K1_LIMIT} saw no second header beat up to the "
              f"next load's first word, {len(slow) - clean} saw one later than {K1_LIMIT} cycles after word 12")
    print(f"all seeds: {time.monotonic() - start:.0f} s with {min(args.jobs, 4)} jobs")
    if not times:
        passed = False
    print(f"{NAME}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
