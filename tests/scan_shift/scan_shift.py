#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of every chain of a routed netlist
# ------------------------------------------------------------------------------

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bad_netlists  # noqa: E402
import chains  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PERIOD = 40
EXTRA = 256
MIN_WINDOW = 64
CHAIN_LIMIT = 1200
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
LEVELS = {
    "lane": {"top": "echidna_lane", "bits": 6, "netlist": "build/echidna_lane/final/final.v",
             "srams": ["RM_IHPSG13_1P_512x32_c2_bm_bist"]},
    "ce": {"top": "echidna_ce", "bits": 29, "netlist": "build/echidna_ce/final/final.v",
           "srams": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]},
}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

def cell_library(kit, registers, build):
    """Copy of the kit's cell models with the registers renamed for their wrappers."""
    path = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    with open(path) as handle:
        text = handle.read()
    for cell in registers:
        text, count = re.subn(rf"^module {cell}\b", f"module {cell}_kit", text, flags=re.M)
        if count != 1:
            fail(f"{path} holds {count} models of {cell}")
    # The project's clock gate model replaces the kit's
    text, count = re.subn(r"^module sg13g2_slgcp_1\b.*?^endmodule", "", text, flags=re.M | re.S)
    if count != 1:
        fail(f"{path} holds {count} models of sg13g2_slgcp_1")
    copy = f"{build}/sg13g2_stdcell_scan_shift.v"
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# Without delays every flop sees the edge in a different delta cycle, after
# as many clock buffers as its branch holds, so a flop deep in the tree could
# capture the new value of its predecessor. A wrapper around each register of
# the kit delays its outputs by 0.1 ns, which puts every change after all
# captures of the same edge.
def register_wrappers(liberty, registers, build):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in registers:
        library = liberty[cell]
        outputs = sorted(library.outputs)
        inputs = sorted(library.inputs)
        lines.append(f"module {cell} ({', '.join(outputs + inputs)});")
        lines += [f"  output {pin};" for pin in outputs]
        lines += [f"  input {pin};" for pin in inputs]
        lines += [f"  wire {pin}_model;" for pin in outputs]
        connections = [f".{pin}({pin}_model)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {cell}_kit model ({', '.join(connections)});")
        lines += [f"  assign #0.1 {pin} = {pin}_model;" for pin in outputs]
        lines += ["endmodule", ""]
    path = f"{build}/register_wrappers.v"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def harness(design, level, cycles, build):
    module = design.module
    bits = LEVELS[level]["bits"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines += [f"  logic [{bits - 1}:0] pattern [0:{cycles - 1}];", "  integer capture;", "  integer cycle;", ""]
    connections = ",\n    ".join(f".{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (\n    {connections}\n  );", ""]

    clocks = [port for port in ("clk", "ring_clk") if port in module.directions]
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input" and port != "scan_in":
            value = SHIFT_VALUES.get(port, 0)
            lines.append(f"    {port} = '{value};")
    lines += ["    scan_in = '0;",
              f'    $readmemb("{build}/pattern.txt", pattern);',
              f'    capture = $fopen("{build}/capture.txt", "w");']
    # Inputs change 5 ns after the falling edge and outputs are read 5 ns
    # before the rising edge, so that neither meets a clock edge.
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #5;",
              "      scan_in = pattern[cycle];",
              "      #10;",
              '      $fwrite(capture, "%b\\n", scan_out);',
              f"      #{PERIOD - 15};",
              "    end",
              "    $fclose(capture);",
              '    $display("SCAN SHIFT DONE %0d", cycle);',
              "    $finish;",
              "  end", ""]
    for clock in clocks:
        lines += [f"  always #{PERIOD // 2} {clock} = ~{clock};"]
    lines += ["", "endmodule", ""]
    path = f"{build}/scan_shift_tb.sv"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def latency_of(stream, pattern):
    cycles = len(stream)
    for delay in range(cycles - MIN_WINDOW + 1):
        if stream[delay:] == pattern[:cycles - delay]:
            return delay
    return None


def diagnose(stream, bit, patterns):
    if "x" in stream[-MIN_WINDOW:] or "z" in stream[-MIN_WINDOW:]:
        return "unknown value at scan_out"
    if stream[-EXTRA:] in ("0" * EXTRA, "1" * EXTRA):
        return f"stuck at {stream[-1]}"
    inverted = patterns[bit].translate(str.maketrans("01", "10"))
    delay = latency_of(stream, inverted)
    if delay is not None:
        return f"inverted, latency {delay}"
    for other, pattern in sorted(patterns.items()):
        delay = latency_of(stream, pattern)
        if other != bit and delay is not None:
            return f"carries the pattern of scan_in[{other}], latency {delay}"
    return "pattern not found"


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(args, netlist, lane_netlist, build, design, traced, lane):
    """Edited netlists, each of which must fail on exactly the chains it breaks."""
    with open(netlist) as handle:
        text = handle.read()
    with open(lane_netlist) as handle:
        lane_text = handle.read()
    own = [bit for bit in sorted(traced) if any("." not in name or name.startswith("\\")
                                                for name in traced[bit]["elements"])]
    if len(own) < 4:
        fail(f"self-test needs four chains of flops in {netlist}, found {len(own)}")
    first, second, data, enable = own[:4]
    ungated, count = bad_netlists.ungate_scan_outputs(lane_text if args.level == "ce" else text, lane)
    variants = [
        ("swap", f"scan data of chains {first} and {second} exchanged", {first, second},
         bad_netlists.swap_scan_data(text, design, traced[first], traced[second]), None),
        ("tie_scan_data", f"scan data tied low in chain {data}", {data},
         bad_netlists.tie_scan_data(text, design, traced[data]), None),
        ("tie_scan_enable", f"scan enable tied low in chain {enable}", {enable},
         bad_netlists.tie_scan_enable(text, design, traced[enable]), None),
    ]
    if count:
        label = f"{count} scan output gates replaced by buffers"
        if args.level == "ce":
            variants.append(("ungated", label, set(), None, ungated))
        else:
            variants.append(("ungated", label, set(), ungated, None))
    else:
        print("self-test: no gate on the scan outputs, so the netlist itself stands for the ungated case")

    failed = 0
    for name, label, expected, edited, edited_lane in variants:
        folder = f"{build}/self_test/{name}"
        os.makedirs(folder, exist_ok=True)
        top_path, lane_path = netlist, lane_netlist
        if edited is not None:
            top_path = f"{folder}/{os.path.basename(netlist)}"
            with open(top_path, "w") as handle:
                handle.write(edited)
        if edited_lane is not None:
            lane_path = f"{folder}/lane_{os.path.basename(lane_netlist)}"
            with open(lane_path, "w") as handle:
                handle.write(edited_lane)
        command = [sys.executable, os.path.abspath(__file__), args.level, top_path, lane_path,
                   "--build", folder, "--timeout", str(args.timeout)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(f"{folder}/run.log", "w") as handle:
            handle.write(result.stdout + result.stderr)
        failing = {int(match.group(1)) for match in
                   re.finditer(r"^\s*(\d+)\s+\S+\s+\S+\s+\S+\s+FAIL", result.stdout, flags=re.M)}
        passing = {int(match.group(1)) for match in
                   re.finditer(r"^\s*(\d+)\s+\S+\s+\S+\s+\S+\s+pass", result.stdout, flags=re.M)}
        complete = len(failing | passing) == len(traced)
        good = complete and failing == expected and (result.returncode != 0) == bool(expected)
        print(f"self-test {name}: {label}: exit {result.returncode}, "
              f"failing chains {sorted(failing) or 'none'}, {'as expected' if good else 'NOT AS EXPECTED'}")
        for line in result.stdout.splitlines():
            if "FAIL" in line:
                print(f"    {line.strip()}")
        if not good:
            failed += 1
    if failed:
        fail(f"self-test: {failed} of {len(variants)} edited netlists not refused as expected")
    print(f"SCAN SHIFT SELF-TEST PASS: {len(variants)} edited netlists")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a routed netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", nargs="?", help="netlist of the level (routed by default)")
    parser.add_argument("lane_netlist", nargs="?", help="lane netlist for the ce level")
    parser.add_argument("--build", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--self-test", action="store_true", help="also run edited netlists that must fail")
    args = parser.parse_args()

    level = LEVELS[args.level]
    netlist = os.path.abspath(args.netlist) if args.netlist else absolute(level["netlist"])
    lane_netlist = os.path.abspath(args.lane_netlist) if args.lane_netlist else absolute(LEVELS["lane"]["netlist"])
    build = os.path.abspath(args.build) if args.build else f"{ROOT}/build/scan_shift/{args.level}"
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = f"{pdk}/ihp-sg13g2/libs.ref"
    liberty_path = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = f"{kit}/sg13g2_sram/verilog"
    inputs = [netlist, liberty_path, f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{ROOT}/tb/models/sg13g2_slgcp_1.sv"]
    inputs += [f"{sram}/{macro}.v" for macro in level["srams"]]
    if args.level == "ce":
        inputs.append(lane_netlist)
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    os.makedirs(build, exist_ok=True)
    started = time.time()

    # Chains from the netlist
    try:
        liberty = chains.read_liberty(liberty_path)
        blocks = {}
        if args.level == "ce":
            lane = chains.Design(chains.read_verilog(lane_netlist)["echidna_lane"], liberty, {}, SHIFT_VALUES)
            lane_chains, lane_unchained = chains.trace(lane)
            bad = [bit for bit, chain in lane_chains.items()
                   if chain["error"] or chain["output"] != f"scan_out[{bit}]" or chain["inverted"]]
            if bad or lane_unchained or len(lane_chains) != LEVELS["lane"]["bits"]:
                fail(f"lane netlist {lane_netlist} fails its own trace (run the lane level)")
            blocks["echidna_lane"] = chains.Block(lane, lane_chains)
        modules = chains.read_verilog(netlist)
        if level["top"] not in modules:
            fail(f"{netlist} holds no module {level['top']}")
        design = chains.Design(modules[level["top"]], liberty, blocks, SHIFT_VALUES)
        traced, unchained = chains.trace(design)
    except (chains.TraceError, OSError, ValueError, KeyError) as error:
        fail(f"netlist not traced: {error}")
    if sorted(traced) != list(range(level["bits"])):
        fail(f"scan inputs {sorted(traced)} found, {level['bits']} expected")
    print(f"traced {len(traced)} chains in {time.time() - started:.0f} s")

    # Patterns
    known = [chain["length"] for chain in traced.values() if chain["error"] is None]
    # An untraced chain is still flushed up to the specification's chain limit
    cycles = max(known + [CHAIN_LIMIT]) + EXTRA
    patterns = {}
    for bit in traced:
        generator = random.Random(f"{args.level} scan chain {bit}")
        patterns[bit] = "".join(generator.choice("01") for _ in range(cycles))
    with open(f"{build}/pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[bit][cycle] for bit in reversed(range(level["bits"]))) + "\n")

    # Simulation
    used = {cell for cell, _, _ in design.module.instances}
    if args.level == "ce":
        used |= {cell for cell, _, _ in lane.module.instances}
    registers = sorted(cell for cell in used if cell in liberty and liberty[cell].register)
    files = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             cell_library(kit, registers, build),
             register_wrappers(liberty, registers, build),
             f"{ROOT}/tb/models/sg13g2_slgcp_1.sv",
             f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [f"{sram}/{macro}.v" for macro in level["srams"]]
    if args.level == "ce":
        files.append(lane_netlist)
    files += [netlist, harness(design, args.level, cycles, build)]
    capture = f"{build}/capture.txt"
    if os.path.exists(capture):
        os.remove(capture)
    log = f"{build}/sim.log"
    command = [f"{ROOT}/tools/sim.sh", "--zero-delay", "--top", "scan_shift_tb"] + files
    simulated = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"simulation not finished after {args.timeout} s (log {log})")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or f"SCAN SHIFT DONE {cycles}" not in text:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"simulation ended with status {status} (log {log})")
    print(f"simulated {cycles} shift cycles in {time.time() - simulated:.0f} s")
    with open(capture) as handle:
        rows = [line.strip().lower() for line in handle]
    if len(rows) != cycles or any(len(row) != level["bits"] for row in rows):
        fail(f"capture {capture} holds {len(rows)} rows, {cycles} expected")

    # Results
    failed = []
    print(f"{'chain':>5}  {'clock':<9} {'traced':>6}  {'latency':>7}  result")
    for bit in sorted(traced):
        chain = traced[bit]
        stream = "".join(row[level["bits"] - 1 - bit] for row in rows)
        measured = latency_of(stream, patterns[bit])
        problems = []
        if chain["error"]:
            problems.append(f"trace {chain['error']}")
        else:
            if chain["output"] != f"scan_out[{bit}]":
                problems.append(f"trace ends at {chain['output']}")
            if chain["inverted"]:
                problems.append("trace inverts")
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                problems.append(f"clocks {sorted(str(clock) for clock in chain['clocks'])}")
        if measured is None:
            problems.append(diagnose(stream, bit, patterns))
        elif chain["error"] is None and measured != chain["length"]:
            problems.append(f"latency {measured}, traced length {chain['length']}")
        length = "-" if chain["error"] else chain["length"]
        clock = ",".join(sorted(str(clock) for clock in chain["clocks"])) or "-"
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        print(f"{bit:>5}  {clock:<9} {length:>6}  {measured if measured is not None else '-':>7}  {result}")
        if problems:
            failed.append(bit)
    if unchained:
        print(f"{len(unchained)} registers on no chain, first {unchained[0]}")
    print(f"run time {time.time() - started:.0f} s")
    if failed or unchained:
        names = ", ".join(f"scan_in[{bit}]" for bit in failed)
        fail(f"{len(failed)} of {len(traced)} chains ({names or 'none'}), {len(unchained)} unchained registers")
    print(f"SCAN SHIFT PASS: {len(traced)} chains of {args.level}")
    if args.self_test:
        try:
            self_test(args, netlist, lane_netlist, build, design, traced, lane if args.level == "ce" else design)
        except chains.TraceError as error:
            fail(f"self-test: {error}")


if __name__ == "__main__":
    main()
