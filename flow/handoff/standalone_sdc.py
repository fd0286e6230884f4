#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# standalone_sdc.py
# Hand-off SDC with the layout's values set in place
# ------------------------------------------------------------------------------
"""Print the project SDC of one mode as a file that sources nothing.

The project SDC takes its port budgets' reference register and the
propagation of its clocks from the sign-off command's SDC procedures. The values that the
timer resolved on the routed layout (constraints.tcl) are put in their
place, and every other line is kept as written.
"""

import argparse
import pathlib
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
TREE_BUILT = re.compile(r"^(\s*)if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$")
LEFTOVERS = re.compile(r"\bsource\b|/opt/|at_mean_arrival|mean_clock_arrival|clock_tree_built|::")


def read_values(path):
    """Return ({variable: (clock, pin, mean)}, [propagated clocks]) from the timer's file."""
    arrivals = {}
    propagated = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if words[:1] == ["arrival"] and len(words) == 5:
            arrivals[words[1]] = (words[2], words[3], float(words[4]))
        elif words[:1] == ["propagated"] and len(words) == 2:
            propagated.append(words[1])
        else:
            sys.exit(f"standalone_sdc.py: {path}:{number}: unparsed line: {line}")
    return arrivals, propagated


def resolve(lines, arrivals, propagated, corner, drop_pins):
    out = []
    references = {}
    declared = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        # Helper and the reference registers it picked
        if HELPER.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if name not in arrivals or arrivals[name][0] != clock:
                sys.exit(f"standalone_sdc.py: no resolved arrival for {name} on {clock}")
            if drop_pins:
                references[name] = f"-clock {clock}"
                continue
            pin, mean = arrivals[name][1:]
            variable = f"{clock}_reference"
            if variable not in declared:
                if declared:
                    out.append("")
                declared.add(variable)
                out.append(f"# Budgets on {clock} count from this register, the nearest to the mean")
                out.append(f"# clock arrival on the routed tree ({mean:.3f} ns at {corner}).")
                out.append(f"set {variable} [get_pins {{{pin}}}]")
            references[name] = f"-clock {clock} -reference_pin ${variable}"
            continue

        # Branch on the built tree, which the routed layout has
        match = TREE_BUILT.match(line)
        if match:
            indent = match.group(1)
            while index < len(lines) and lines[index].strip() != "}":
                out.append(indent + lines[index].strip())
                index += 1
            if index == len(lines):
                sys.exit("standalone_sdc.py: unclosed clock tree branch")
            index += 1
            continue

        for name, words in references.items():
            line = line.replace("{*}$" + name + " ", words + " ")
        out.append(line)

    # Clocks that the helper propagated
    if propagated and not any(line.startswith("set_propagated_clock") for line in out):
        last = max(number for number, line in enumerate(out) if line.startswith("create_clock"))
        clocks = " ".join(propagated)
        out[last + 1:last + 1] = ["", "# The clocks are timed through the routed tree",
                                  f"set_propagated_clock [get_clocks {{{clocks}}}]"]

    text = "\n".join(out) + "\n"
    for name in arrivals:
        if re.search(r"\$" + name + r"\b", text):
            sys.exit(f"standalone_sdc.py: ${name} is still used in a form that was not resolved")
    for number, line in enumerate(out, 1):
        if not line.lstrip().startswith("#") and LEFTOVERS.search(line):
            sys.exit(f"standalone_sdc.py: line {number} still needs the flow: {line}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="project SDC of the mode")
    parser.add_argument("--values", required=True, help="values that the timer resolved")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--note", required=True, help="layout and kit that the values were taken on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-reference-pins", action="store_true",
                        help="count the budgets from the clock edge alone (negative case of the check)")
    args = parser.parse_args()

    lines = pathlib.Path(args.sdc).read_text().splitlines()
    if len(lines) < 4 or not lines[0].startswith("# ---") or not lines[3].startswith("# ---"):
        sys.exit(f"standalone_sdc.py: {args.sdc} has no banner")
    arrivals, propagated = read_values(args.values)
    body = resolve(lines[4:], arrivals, propagated, args.corner, args.drop_reference_pins)

    name = pathlib.Path(args.out).name
    head = [lines[0], f"# {name}", lines[2], lines[3], "",
            f"# Written by flow/handoff/standalone_sdc.py from {args.sdc},",
            f"# with the values of {args.note}."]
    pathlib.Path(args.out).write_text("\n".join(head) + "\n" + body)


if __name__ == "__main__":
    main()
