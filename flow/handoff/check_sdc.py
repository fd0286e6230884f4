#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_sdc.py
# Hand-off SDC against the project SDC
# ------------------------------------------------------------------------------
"""Compare the timer's figures of the standalone SDC with the project SDC's.

Both figure files come from constraints.tcl on the same routed layout and
corner. Every path group and clock must have the same number of timed
endpoints, and its worst setup and hold slack must agree within 1 ps. The
standalone SDC must source no file and name neither /opt nor any tool that
the flow calls.
"""

import argparse
import pathlib
import re
import sys

TOLERANCE_NS = 0.001
EXTRA_TOOLS = ["openroad", "opensta", "yosys", "klayout", "openrcx"]


def read_figures(path):
    """Return {(check, group, clock): (worst_ns, endpoints)}."""
    figures = {}
    text = pathlib.Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        match = re.fullmatch(r"(setup|hold) (\{[^}]*\}|\S+) (\S+) (-?[0-9.]+) ([0-9]+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        check, group, clock, worst, count = match.groups()
        figures[(check, group.strip("{}"), clock)] = (float(worst), int(count))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def compare(project, standalone):
    """Return the table rows and the list of misses."""
    rows = []
    misses = []
    for key in sorted(set(project) | set(standalone)):
        name = " ".join(key)
        if key not in standalone:
            misses.append(f"{name}: missing with the standalone SDC")
            continue
        if key not in project:
            misses.append(f"{name}: only with the standalone SDC")
            continue
        (worst_a, count_a), (worst_b, count_b) = project[key], standalone[key]
        rows.append((key, worst_a, worst_b, count_a, count_b))
        if abs(worst_a - worst_b) > TOLERANCE_NS:
            misses.append(f"{name}: worst slack {worst_a:.4f} against {worst_b:.4f} ns")
        if count_a != count_b:
            misses.append(f"{name}: {count_a} endpoints against {count_b}")
    return rows, misses


def tool_names(tools_mk):
    """Names of the tools that the flow calls, from the presence check of tools.mk."""
    match = re.search(r"for tool in ([\w ]+); do", pathlib.Path(tools_mk).read_text())
    if not match:
        raise ValueError(f"{tools_mk}: no list of tools")
    return match.group(1).split() + EXTRA_TOOLS


def text_faults(text, tools):
    faults = []
    words = "|".join(re.escape(tool) for tool in tools)
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(r"\bsource\b", line):
            faults.append(f"line {number} sources a file: {line}")
        if "/opt" in line:
            faults.append(f"line {number} names /opt: {line}")
        match = re.search(rf"\b({words})\b", line, re.IGNORECASE)
        if match:
            faults.append(f"line {number} names the tool {match.group(1)}: {line}")
    return faults


def self_test(tools):
    """Every bad case must miss and the good ones must pass."""
    good = {("setup", "clk", "clk"): (0.2112, 12687), ("hold", "clk", "clk"): (0.2128, 12687)}
    cases = {
        "slack 2 ps off": {("setup", "clk", "clk"): (0.2132, 12687), ("hold", "clk", "clk"): (0.2128, 12687)},
        "one endpoint less": {("setup", "clk", "clk"): (0.2112, 12686), ("hold", "clk", "clk"): (0.2128, 12687)},
        "group missing": {("setup", "clk", "clk"): (0.2112, 12687)},
    }
    failed = []
    if compare(good, {key: (worst + 0.0009, count) for key, (worst, count) in good.items()})[1]:
        failed.append("0.9 ps apart was refused")
    for name, figures in cases.items():
        if not compare(good, figures)[1]:
            failed.append(f"{name} was taken")
    clean = "create_clock -name clk -period 10.0 [get_ports clk]\n# Written by flow/handoff/standalone_sdc.py\n"
    if text_faults(clean, tools):
        failed.append("a clean SDC was refused")
    bad_lines = ["source /opt/signoff/sdc.tcl\n", "set x /opt/pdk\n", "  source helper.tcl\n"]
    bad_lines += [f"# written by {tool.upper()} 1.0\n" for tool in tools]
    for bad in bad_lines:
        if not text_faults(clean + bad, tools):
            failed.append(f"{bad.strip()!r} was taken")
    for line in failed:
        print(f"check_sdc.py self-test: {line}")
    print(f"check_sdc.py self-test: {'failed' if failed else 'every case behaved'}")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", help="figures with the project SDC")
    parser.add_argument("--standalone", help="figures with the standalone SDC")
    parser.add_argument("--sdc", help="the standalone SDC")
    parser.add_argument("--name", default="", help="level and mode, for the report")
    parser.add_argument("--tools", default="tools/tools.mk")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        tools = tool_names(args.tools)
        if args.self_test:
            sys.exit(0 if self_test(tools) else 1)
        if not (args.project and args.standalone and args.sdc):
            parser.error("--project, --standalone and --sdc are needed")
        rows, misses = compare(read_figures(args.project), read_figures(args.standalone))
        misses += text_faults(pathlib.Path(args.sdc).read_text(), tools)
    except (OSError, ValueError) as error:
        sys.exit(f"check_sdc.py: {error}")

    print(f"{'check':<6}  {'group':<13}  {'clock':<8}  {'project ns':>10}  {'standalone ns':>13}  "
          f"{'endpoints':>9}  {'standalone':>10}")
    for (check, group, clock), worst_a, worst_b, count_a, count_b in rows:
        print(f"{check:<6}  {group:<13}  {clock:<8}  {worst_a:>10.4f}  {worst_b:>13.4f}  {count_a:>9}  {count_b:>10}")
    for miss in misses:
        print(f"miss: {miss}")
    print(f"sdc check {args.name}: {'FAIL' if misses else 'pass'}, {len(rows)} groups, "
          f"largest slack gap {max((abs(a - b) for _, a, b, _, _ in rows), default=0) * 1000:.1f} ps")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
