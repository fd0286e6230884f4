#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_ci.py
# Steps of continuous integration with a summary
# ------------------------------------------------------------------------------

import argparse
import functools
import os
import signal
import subprocess
import sys
import time
from pathlib import Path
from typing import NamedTuple

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

SIGNOFF_GROUPS = "lock,design,bench,coverage,mutants"


class Step(NamedTuple):
    name: str
    threads: int
    seconds: int
    after: tuple
    command: str


# Threads is the number of cores a step keeps busy for most of its run, and
# seconds its usual time when run alone, which sets the order in which ready
# steps start. A step waits for the steps named in its after list, which build
# or write what it reads.
LANE_GATE = "lane flow gate"
FAULT = "mismatch fault at the top"
FAULT_ORDER = "egress order fault at the top"
FAULT_DROP = "dropped lane result at the top"
EGRESS_FAULTS = "egress faults of release 1.2"
EGRESS_FAULT_BUILD = "build/ci/egress_fault"
RATE_COPIES = "copies of release 1.3"
SBOX_COPIES = "copies of release 2.0"

STEPS = [
    Step("model", 3, 110, (), "python3 -m pytest -q model"),
    Step("kit update list", 1, 5, (), "make kit-check"),
    Step("signoff lane bench", 4, 150, (),
         f"signoff run signoff/echidna_lane.toml --only {SIGNOFF_GROUPS} -j 4 --out build/ci/signoff_lane"),
    Step("signoff top bench", 8, 450, (),
         f"signoff run signoff/echidna_ce.toml --only {SIGNOFF_GROUPS} -j 8 --out build/ci/signoff_ce"),
    Step(LANE_GATE, 4, 75, (), "make ci-lane"),

    # The top is built on the lane's views, so its gate follows the lane's.
    # It runs on four threads but routes the lane on eight, for about half
    # its time.
    Step("top flow gate", 6, 260, (LANE_GATE,), "make ci-ce"),

    # lane netlist and placement
    Step("lane floorplan targets", 1, 5, (LANE_GATE,), "make lane-floorplan-check"),
    Step("duplicate datapath", 1, 10, (LANE_GATE,), "make check-duplicate"),
    Step("duplicate fault on the netlist", 4, 5, (LANE_GATE,), "sh tests/duplicate_fault/run.sh"),
    Step("four-state reset outputs", 4, 5, (LANE_GATE,), "sh tests/xcheck/run.sh"),

    # The fault cases share one bench build, so they run one after another.
    Step(FAULT, 4, 45, (), "sh tests/fault/run.sh"),
    Step(FAULT_ORDER, 4, 5, (FAULT,), "sh tests/fault/run.sh +case=order"),
    Step(FAULT_DROP, 4, 5, (FAULT_ORDER,), "sh tests/fault/run.sh +case=drop"),
    Step("extra lane result at the top", 4, 5, (FAULT_DROP,), "sh tests/fault/run.sh +case=extra"),

    # top benches
    Step("rate after a K1 load", 4, 40, (), "sh tests/rate_after_load/run.sh"),
    Step("masks after seeding", 4, 40, (), "sh tests/maskgen/run.sh"),
    Step("S-box registers against the model", 4, 10, (), "sh tests/leakage/run.sh"),
    Step("S-box of release 2.0 against its model", 4, 15, (), "make sbox-bench"),

    # The three egress cases differ only in their plusargs, so they share one
    # bench build, and each case's run log is kept under its own name.
    Step(EGRESS_FAULTS, 4, 50, (),
         "make egress-rtl && for case in extra_last key_after_fault fault_alarm; do "
         f"RTL_DIR=build/eco/echidna_ce_egress/rtl BUILD_DIR={EGRESS_FAULT_BUILD} "
         "sh tests/egress_fault/run.sh +case=$case || exit 1; "
         f"cp {EGRESS_FAULT_BUILD}/run.log {EGRESS_FAULT_BUILD}/$case.log; done"),

    # The margin targets build four benches side by side, and read the
    # patched RTL copy that the egress step makes first.
    Step("egress margin of release 1.2", 8, 45, (EGRESS_FAULTS,), "make egress-rtl && make egress-margin"),
    Step("egress margin over the top runs", 8, 100, (EGRESS_FAULTS,), "make egress-margin-survey"),

    # Release 1.3: the rate after K1 loads and input gaps, and the lane's mask
    # bytes, on the copies with the admission patch. The copies and the
    # updated kit, whose corners the configurations of release 2.0 name, are
    # made once, before the steps that read them.
    Step(RATE_COPIES, 1, 5, (), "make kit-update rate-lane-rtl rate-lane-bench rate-top-rtl"),
    Step("rate after K1 loads of release 1.3", 4, 100, (RATE_COPIES, EGRESS_FAULTS), "make rate-tests"),
    Step("mask bytes of release 1.3", 4, 120, (RATE_COPIES,), "make mask-bytes"),

    # Release 2.0: the sign-off benches of both levels on the copy with the
    # fix and S-box patches as well, the lane's with both bench patches, the
    # K1 load times under full-rate traffic (release 1.3.1 must fail), the
    # hand-written cases of the reset-domain check, the ring crossings
    # under resets and the counts read at the ports after a clear and a short
    # core reset.
    Step(SBOX_COPIES, 1, 5, (RATE_COPIES,), "make sbox-rtl fixes-rtl fixes-bench"),
    Step("K1 load time under full rate", 4, 240, (SBOX_COPIES,), "make k1-load-time"),
    Step("reset-domain check cases", 1, 5, (RATE_COPIES,),
         "sh tests/check_reset_domains_negative.sh build/ci/reset_domains"),
    Step("ring crossings under resets", 4, 90, (SBOX_COPIES,), "make handshake-reset ring-reset-timing"),
    Step("counts after a clear and a short core reset", 4, 110, (SBOX_COPIES,), "make clear-reset"),
    Step("signoff lane bench of release 2.0", 4, 170, (SBOX_COPIES,),
         f"signoff run signoff/echidna_lane_sbox.toml --only {SIGNOFF_GROUPS} -j 4 --out build/ci/signoff_lane_sbox"),
    Step("signoff top bench of release 2.0", 8, 380, (SBOX_COPIES,),
         f"signoff run signoff/echidna_ce_sbox.toml --only {SIGNOFF_GROUPS} -j 8 --out build/ci/signoff_ce_sbox"),
]


# Tests that fail on the present design and stay in as listed misses. Each runs,
# and its result is printed, but it does not fail the integration run.
# The extra_last case of the egress fault test, at its own K1 load time, no
# longer reaches its condition on release 1.3, whose lanes are not a turn
# late there. It passes there with the load 1,794 cycles after the first
# block (make rate-top-fault-cases).
KNOWN_MISSES = [
    ("egress extra_last case on release 1.3",
     "RTL_DIR=build/eco/echidna_ce_rate/rtl BUILD_DIR=build/ci/extra_last_rate "
     "sh tests/egress_fault/run.sh +case=extra_last", (RATE_COPIES,)),
]
MISS_THREADS = 4
MISS_SECONDS = 40


def verdict_ok(name, log_text):
    # A partial sign-off run passes only when its last line says so.
    if not name.startswith("signoff"):
        return True
    lines = [line for line in log_text.splitlines() if line.strip()]
    return bool(lines) and lines[-1].startswith("SIGNOFF PARTIAL")


# ------------------------------------------------------------------------------
# Scheduling
# ------------------------------------------------------------------------------

class Job:
    def __init__(self, step, log):
        self.step = step
        self.log = log
        self.process = None
        self.start = None
        self.seconds = None
        self.returncode = None

    def launch(self):
        self.start = time.time()
        with open(self.log, "w") as handle:
            self.process = subprocess.Popen(self.step.command, shell=True, cwd=ROOT, stdout=handle,
                                            stderr=subprocess.STDOUT, start_new_session=True)

    def poll(self):
        if self.process.poll() is None:
            return False
        self.returncode = self.process.returncode
        self.seconds = time.time() - self.start
        return True

    def stop(self):
        if self.process and self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGTERM)


def run_jobs(jobs, threads, on_finish):
    """Start each job once the jobs it waits for have ended and its threads
    fit under the cap, the longest chain of work first."""
    names = {job.step.name for job in jobs}
    waiting_on = {job.step.name: [] for job in jobs}
    for job in jobs:
        for name in job.step.after:
            if name not in names:
                continue
            waiting_on[name].append(job.step.name)
    seconds = {job.step.name: job.step.seconds for job in jobs}

    @functools.cache
    def chain(name):
        return seconds[name] + max((chain(later) for later in waiting_on[name]), default=0)

    pending = sorted(jobs, key=lambda job: -chain(job.step.name))
    running = []
    ended = set()
    try:
        while pending or running:
            in_use = sum(job.step.threads for job in running)
            for job in list(pending):
                if any(name in names and name not in ended for name in job.step.after):
                    continue
                # A step wider than the cap still runs, alone.
                if running and in_use + job.step.threads > threads:
                    continue
                try:
                    job.launch()
                except OSError as error:
                    job.log.write_text(f"run_ci.py: could not start: {error}\n")
                    job.returncode = 127
                    job.seconds = 0.0
                    pending.remove(job)
                    ended.add(job.step.name)
                    on_finish(job)
                    continue
                pending.remove(job)
                running.append(job)
                in_use += job.step.threads
            time.sleep(0.5)
            for job in [job for job in running if job.poll()]:
                running.remove(job)
                ended.add(job.step.name)
                on_finish(job)
    finally:
        for job in running:
            job.stop()


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps", nargs="*", help="run only these steps and known misses")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1,
                        help="cores that the steps running together may take")
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(args.steps)
    steps = [Job(step, LOGS / (step.name.replace(" ", "_") + ".log"))
             for step in STEPS if not only or step.name in only]
    misses = [Job(Step(name, MISS_THREADS, MISS_SECONDS, after, command),
                  LOGS / (name.split(" (")[0].replace(" ", "_") + ".log"))
              for name, command, after in KNOWN_MISSES if not only or name in only]

    # Lines are printed in the order of the lists, each as soon as it and
    # every step above it have ended.
    passed = 0
    failed = []
    lines = steps + misses
    shown = 0

    def report(job):
        nonlocal passed
        step = job.step
        if job in misses:
            state = "still fails" if job.returncode else "now passes, so its listing must be removed"
            print(f"MISS  {step.name:34s} {state}  ({step.command})", flush=True)
            return
        text = job.log.read_text(errors="replace")
        ok = job.returncode == 0 and verdict_ok(step.name, text)
        print(f"{'PASS' if ok else 'FAIL'}  {step.name:34s} {job.seconds:7.1f} s  ({step.command})", flush=True)
        if ok:
            passed += 1
        else:
            failed.append(step.name)
            print("\n".join(text.splitlines()[-25:]), flush=True)

    def on_finish(_):
        nonlocal shown
        while shown < len(lines) and lines[shown].returncode is not None:
            report(lines[shown])
            shown += 1

    run_jobs(lines, max(1, args.threads), on_finish)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
