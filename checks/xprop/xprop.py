#!/usr/bin/env python3
# ============================================================================
# xprop.py: four-state reset simulation of the RTL in Icarus
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
from scan_shift import CheckError, cell_models, need_file, need_tool  # noqa: E402

PASS, FAIL, ERROR = 0, 1, 2

# Control outputs of each level, as the testbenches sample them
CONTROLS = {
    "ciu_slice": ["cpl_drop", "iss_credit", "iss_drop", "rel_valid", "egr_valid", "egr_stream",
                  "egr_last", "scan_out", "ring_in_ready", "ring_out_valid"],
    "ciu_top":   ["cpl_ready", "iss_ready", "rel_valid", "egr_valid", "egr_stream", "egr_last",
                  "scan_out", "ring_in_ready", "ring_out_valid"],
}

# Faults: a register's reset taken out of a copy of the RTL, and the output
# that must then read X
FAULTS = {
    "egress_valid": dict(
        level="ciu_slice", file="rtl/slice/ciu_egress.sv",
        old="      egress_valid <= 1'b0;\n", new="",
        output="egr_valid", text="egress_valid left out of the egress reset"),
    "issue_credits": dict(
        level="ciu_top", file="rtl/top/ciu_iss_ingress.sv",
        old="        credit_count[k] <= 4'd8;\n", new="        credit_count[k] <= credit_count[k];\n",
        output="iss_ready", text="issue credit counts left out of the reset"),
}


def faulty_copy(sources, fault, out):
    """The RTL with one fault, copied into the build folder."""
    folder = os.path.join(out, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    applied = 0
    os.makedirs(folder)
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        if os.path.exists(target):
            raise CheckError(f"two RTL files named {os.path.basename(source)}")
        text = open(need_file(source, "RTL file")).read()
        if os.path.abspath(source) == os.path.abspath(fault["file"]):
            if text.count(fault["old"]) != 1:
                raise CheckError(f"fault text found {text.count(fault['old'])} times in {source}, not once")
            text = text.replace(fault["old"], fault["new"])
            applied += 1
        with open(target, "w") as copy:
            copy.write(text)
        copies.append(target)
    if applied != 1:
        raise CheckError(f"{fault['file']} is not among the RTL files")
    return copies


def simulate(arguments, sources, out, say):
    need_tool("iverilog")
    need_tool("vvp")
    os.makedirs(out, exist_ok=True)

    # Clock gate cells, from the kit's models
    masters = set()
    for source in sources:
        masters |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", open(need_file(source, "RTL file")).read()))
    library = os.path.join(out, "cells.v")
    cell_models(dict.fromkeys(masters, 1), set(), library)

    bench = os.path.join(HERE, f"xprop_{arguments.level.replace('ciu_', '')}_tb.sv")
    binary = os.path.join(out, "xprop.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", os.path.basename(bench)[:-3],
               need_file(bench, "testbench")] + sources + arguments.models + [library]
    start = time.time()
    with open(os.path.join(out, "compile.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    if status != 0:
        raise CheckError(f"iverilog failed (see {out}/compile.log)")
    compiled = time.time() - start

    start = time.time()
    result = subprocess.run(["vvp", "-n", binary, f"+seed={arguments.seed}"], capture_output=True,
                            text=True, timeout=arguments.timeout)
    with open(os.path.join(out, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    simulated = time.time() - start

    # Parse
    rows = {}
    summary = None
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"XPROP (\S+)\s+(core|ring)\s+samples\s+(\d+) unknown\s+(\d+) first\s+(-?\d+)", line)
        if match:
            rows[match.group(1)] = dict(domain=match.group(2), samples=int(match.group(3)),
                                        unknown=int(match.group(4)), first=int(match.group(5)))
            continue
        match = re.fullmatch(r"XPROP SUMMARY (\S+) outputs (\d+) failing (\d+) "
                             r"reset_edges (\d+) (\d+) core_cycles (\d+) ring_cycles (\d+)", line)
        if match:
            summary = match
        elif line.startswith("XPROP"):
            raise CheckError(f"unparsed line: {line}")
    expected = CONTROLS[arguments.level]
    if summary is None or summary.group(1) != arguments.level:
        raise CheckError(f"no summary from the simulation (see {out}/sim.log)")
    if sorted(rows) != sorted(expected) or int(summary.group(2)) != len(expected):
        raise CheckError(f"outputs reported {sorted(rows)} differ from the list {sorted(expected)}")
    if any(row["samples"] == 0 for row in rows.values()):
        raise CheckError("an output was never sampled")

    say(f"rtl       {len(sources)} files, memories from {' '.join(arguments.models)}, "
        f"clock gates from the kit's models ({', '.join(sorted(masters))})")
    say(f"run       reset for {summary.group(4)} core and {summary.group(5)} ring edges from power-up, then "
        f"{summary.group(6)} core and {summary.group(7)} ring cycles idle; compile {compiled:.0f} s, "
        f"simulation {simulated:.0f} s")
    say()
    say(f"{'output':<16} {'clock':<6} {'samples':>7} {'X/Z':>6} {'first':>6}  result")
    for name in expected:
        row = rows[name]
        say(f"{name:<16} {row['domain']:<6} {row['samples']:>7} {row['unknown']:>6} "
            f"{row['first'] if row['unknown'] else '':>6}  {'pass' if row['unknown'] == 0 else 'FAIL'}")
    return [name for name in expected if rows[name]["unknown"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    label = f"XPROP {arguments.level}" + (f" fault {arguments.fault}" if arguments.fault else "")
    try:
        sources = arguments.rtl
        if arguments.fault:
            fault = FAULTS[arguments.fault]
            if fault["level"] != arguments.level:
                raise CheckError(f"fault {arguments.fault} belongs to {fault['level']}")
            sources = faulty_copy(sources, fault, arguments.out)
            say(f"fault     {fault['text']} ({fault['file']}), {fault['output']} must read X")
        unknown = simulate(arguments, sources, arguments.out, say)
        say()
        if arguments.fault:
            caught = FAULTS[arguments.fault]["output"] in unknown
            say(f"{label}: {'PASS, fault caught' if caught else 'FAIL, fault missed'} "
                f"(X on {' '.join(unknown) or 'no output'})")
            status = PASS if caught else FAIL
        else:
            say(f"{len(CONTROLS[arguments.level]) - len(unknown)} of {len(CONTROLS[arguments.level])} "
                f"control outputs known after reset" + (f", X on {' '.join(unknown)}" if unknown else ""))
            status = FAIL if unknown else PASS
            say(f"{label}: {'PASS' if status == PASS else 'FAIL'} ({time.time() - started:.0f} s)")
    except (CheckError, subprocess.TimeoutExpired) as error:
        say(f"ERROR: {error}")
        say(f"{label}: FAIL ({time.time() - started:.0f} s)")
        status = ERROR
    with open(os.path.join(arguments.out, "summary.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
