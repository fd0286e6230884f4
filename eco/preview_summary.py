#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# preview_summary.py
# Table of the kit-update preview runs
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            pairs[fields[0]] = fields[1]
    return pairs


def need(pairs, key, path):
    if key not in pairs:
        sys.exit(f"{path}: no {key}")
    return float(pairs[key])


def violators(path):
    text = Path(path).read_text()
    return len(re.findall(r"\(VIOLATED\)", text))


def failing_paths(path, limit=8):
    ends = []
    text = Path(path).read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)", block)
        if slack and float(slack.group(1)) < 0:
            ends.append(f"{float(slack.group(1)):7.3f}  {start} -> {end}")
    return ends[:limit]


def figures(run):
    run = Path(run)
    rows = {}
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        folder = run / f"lane_{corner}"
        summary = read_pairs(folder / "summary.rpt")
        arrivals = read_pairs(folder / "arrivals.rpt")
        short = corner.split("_")[0]
        rows[f"lane {short} setup ns"] = need(summary, "wns_ns", folder)
        rows[f"lane {short} hold ns"] = need(summary, "hold_wns_ns", folder)
        rows[f"lane {short} mean clock arrival ns"] = need(arrivals, "mean_arrival_ns", folder)
        rows[f"lane {short} largest arrival offset ns"] = need(arrivals, "largest_offset_ns", folder)
        rows[f"lane {short} slew/cap/fanout violators"] = violators(folder / "electrical.rpt")
    for corner in ("slow", "fast"):
        folder = run / f"ce_{corner}"
        summary = read_pairs(folder / "summary.rpt")
        arrivals = read_pairs(folder / "arrivals.rpt")
        rows[f"top {corner} setup ns"] = need(summary, "wns_ns", folder)
        rows[f"top {corner} hold ns"] = need(summary, "hold_wns_ns", folder)
        rows[f"top {corner} largest arrival offset ns"] = need(arrivals, "largest_offset_ns", folder)
        rows[f"top {corner} slew/cap/fanout violators"] = violators(folder / "electrical.rpt")
        if corner == "slow":
            log = (run / f"ce_{corner}.log").read_text()
            long_paths = re.search(r"long paths: (\d+) of", log)
            if not long_paths:
                sys.exit(f"{run}/ce_{corner}.log: no long-path count")
            rows[f"top {corner} paths over 1 mm under 2 ns"] = int(long_paths.group(1))
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            log = run / "flat" / f"flat_{mode}_{corner}.log"
            found = re.search(r"flat timing: \S+ \S+ setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns", log.read_text())
            if not found:
                sys.exit(f"{log}: no flat timing line")
            rows[f"flat {mode} {corner} setup ns"] = float(found.group(1))
            rows[f"flat {mode} {corner} hold ns"] = float(found.group(2))
    return rows


def main():
    runs = sys.argv[1:]
    if len(runs) < 2:
        sys.exit("usage: preview_summary.py INSTALLED_RUN UPDATED_RUN")
    tables = [figures(run) for run in runs]
    names = [Path(run).name for run in runs]
    print(f"{'figure':<44}" + "".join(f"{name:>12}" for name in names))
    for key in tables[0]:
        print(f"{key:<44}" + "".join(f"{table[key]:>12.3f}" if isinstance(table[key], float)
                                     else f"{table[key]:>12d}" for table in tables))
    for run in runs:
        for level, folders in (("lane", ("lane_slow_1p08V_125C", "lane_fast_1p32V_m40C")),
                               ("top", ("ce_slow", "ce_fast"))):
            for folder in folders:
                for side in ("setup", "hold"):
                    ends = failing_paths(Path(run) / folder / f"{side}.rpt")
                    if ends:
                        print(f"\n{Path(run).name} {folder} failing {side} paths:")
                        print("\n".join(ends))


if __name__ == "__main__":
    main()
