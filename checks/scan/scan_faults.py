#!/usr/bin/env python3
# ============================================================================
# scan_faults.py: scan shift check on netlists with one fault each
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (CheckError, FAIL, HERE, clock_gates, instances, need_file,  # noqa: E402
                        read_chains, write_netlist)


def verilog_name(name):
    """A cell name as write_verilog spells it, from its chain table entry."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statement(text, name):
    """Start and end of the instance statement of a cell."""
    match = re.search(r"^\s*[A-Za-z_]\w*\s+" + re.escape(verilog_name(name)) + r"\s*\(", text, re.M)
    if match is None:
        raise CheckError(f"cell {name} not found in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, pin, net):
    """Connect a pin of a cell to another net; returns the new text and the old net."""
    start, end = statement(text, name)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        raise CheckError(f"cell {name} has no pin {pin}")
    body = body[:match.start()] + f".{pin}({net})" + body[match.end():]
    return text[:start] + body + text[end:], match.group(1)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def swap_links(text, chains):
    """Scan inputs of two flops on two chains exchanged."""
    first, second = sorted(chains)[:2]
    position = len(chains[first][1]) // 2
    flop_a, flop_b = chains[first][1][position], chains[second][1][position]
    _, net_b = set_pin(text, flop_b, "SI", "")
    text, net_a = set_pin(text, flop_a, "SI", net_b)
    text, _ = set_pin(text, flop_b, "SI", net_a)
    return text, {first, second}, f"SI of chain {first} and chain {second} position {position} swapped"


def break_link(text, chains):
    """Scan input of one flop left open."""
    chain = sorted(chains)[2 % len(chains)]
    position = len(chains[chain][1]) // 3
    text, _ = set_pin(text, chains[chain][1][position], "SI", "")
    return text, {chain}, f"SI of chain {chain} position {position} open"


def gate_enable(text, chains):
    """Test enable of the clock gate with the most flops tied low."""
    gates = clock_gates(instances(text))
    if not gates:
        raise CheckError("netlist has no clock gate")
    name = max(sorted(gates), key=lambda gate: len(gates[gate][1]))
    behind = set(gates[name][1])
    expected = {chain for chain, (_, flops) in chains.items()
                if behind & {flop.replace("\\", "") for flop in flops}}
    text, _ = set_pin(text, name, "SE", "1'b0")
    return text, expected, f"SE of clock gate {name} ({len(behind)} flops) tied low"


def swap_slice_pins(text, per_slice):
    """Two scan inputs of slice 1 exchanged at its pins."""
    start, end = statement(text, "u_slice1")
    body = text[start:end]
    match = re.search(r"\.scan_in\(\{([^{}]*)\}\)", body)
    if match is None:
        raise CheckError("u_slice1 has no scan_in bus connection")
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "") for net in match.group(1).split(",")]
    width = len(nets)
    # The concatenation lists the most significant bit first
    nets[width - 1 - 1], nets[width - 1 - 2] = nets[width - 1 - 2], nets[width - 1 - 1]
    body = body[:match.start()] + ".scan_in({" + ", ".join(nets) + "})" + body[match.end():]
    return text[:start] + body + text[end:], {per_slice + 1, per_slice + 2}, \
        f"scan_in[1] and scan_in[2] of u_slice1 swapped at its pins"


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def run_case(arguments, case, netlist, expected, description, passthrough):
    out = os.path.join(arguments.out, case)
    command = [sys.executable, os.path.join(HERE, "scan_shift.py"), "--level", arguments.level,
               "--netlist", netlist, "--chains", arguments.chains, "--out", os.path.join(out, "run"),
               "--models", *arguments.models] + passthrough
    with open(os.path.join(out, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    summary = open(os.path.join(out, "run.log")).read()
    match = re.search(r"^failing chains: ([\d ]+)$", summary, re.M)
    failing = set(map(int, match.group(1).split())) if match else set()
    caught = status == FAIL and failing == expected
    detail = (f"check failed on chains {' '.join(map(str, sorted(failing))) or 'none'}, "
              f"expected {' '.join(map(str, sorted(expected)))}, exit {status}")
    return case, caught, description, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to damage, in place of --db")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-db")
    parser.add_argument("--slice-chains")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    results = []
    errors = []
    try:
        clean = arguments.netlist
        if clean is None:
            clean = os.path.join(arguments.out, f"{arguments.level}.v")
            write_netlist(arguments.db, clean, os.path.join(arguments.out, "write_netlist.log"))
        text = open(need_file(clean, "netlist")).read()
        passthrough = []
        cases = []
        if arguments.level == "ciu_slice":
            chains = read_chains(arguments.chains)
            cases = [("swap", swap_links), ("break", break_link), ("gate", gate_enable)]
        else:
            slice_netlist = os.path.join(arguments.out, "ciu_slice.v")
            write_netlist(arguments.slice_db, slice_netlist, os.path.join(arguments.out, "write_slice_netlist.log"))
            passthrough = ["--slice-netlist", slice_netlist, "--slice-chains", arguments.slice_chains]
            per_slice = max(read_chains(arguments.slice_chains)) + 1
            cases = [("slice_pins", lambda text, _: swap_slice_pins(text, per_slice))]
            try:
                chains = read_chains(arguments.chains)
                cases += [("break", break_link), ("gate", gate_enable)]
            except CheckError as error:
                chains = {}
                errors.append(f"{error}; the cases on the top's own chains are not run")

        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for case, make_fault in cases:
                os.makedirs(os.path.join(arguments.out, case), exist_ok=True)
                faulty, expected, description = make_fault(text, chains)
                netlist = os.path.join(arguments.out, case, f"{arguments.level}.v")
                with open(netlist, "w") as output:
                    output.write(faulty)
                jobs.append(pool.submit(run_case, arguments, case, netlist, expected, description, passthrough))
            results = [job.result() for job in jobs]
    except CheckError as error:
        errors.append(str(error))

    for case, caught, description, detail in results:
        print(f"{'caught' if caught else 'MISSED':<7} {case:<11} {description}: {detail}")
    for error in errors:
        print(f"ERROR: {error}")
    passed = results and all(caught for _, caught, _, _ in results) and not errors
    print(f"SCAN SHIFT FAULTS {arguments.level}: {'PASS' if passed else 'FAIL'} "
          f"({sum(caught for _, caught, _, _ in results)} of {len(results)} faults caught)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
