#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

PASS, FAIL, ERROR = 0, 1, 2
HERE = os.path.dirname(os.path.abspath(__file__))
WALK = [1] + [0] * 15 + [0] + [1] * 15
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"tool not found: {name}")
    return path


# ----------------------------------------------------------------------------
# Chain tables
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chain number -> (clock, flop names in shift order), from a scan_chains.tsv."""
    chains = {}
    with open(need_file(path, "chain table")) as table:
        header = table.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            entry = chains.setdefault(chain, (clock, []))
            if entry[0] != clock:
                raise CheckError(f"{path}:{number}: chain {chain} changes clock")
            if position != len(entry[1]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            entry[1].append(instance)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def write_netlist(database, netlist, log):
    need_file(database, "database")
    openroad = need_tool("openroad")
    environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist)
    with open(log, "w") as output:
        status = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write {netlist} (see {log})")


def netlist_contents(path):
    """Modules defined in a netlist, and the masters of its instances."""
    text = open(need_file(path, "netlist")).read()
    modules = set(re.findall(r"^module\s+([A-Za-z_]\w*)", text, re.M))
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return text, modules, masters


def port_width(text, module, port):
    header = module_header(text, module)
    match = re.search(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+" + port + r"\s*;", header, re.M)
    if match is None:
        raise CheckError(f"module {module} has no bus {port}")
    return int(match.group(1)) + 1


def module_header(text, module):
    """Port list and port declarations of a module."""
    start = re.search(r"^module\s+" + module + r"\b", text, re.M)
    if start is None:
        raise CheckError(f"module {module} not in netlist")
    close = text.find(");", start.start())
    stop = text.find("endmodule", close)
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", text[close:stop], re.M)
    return text[start.start():close + 2] + "\n" + "\n".join(declarations)


def instances(text):
    """Every cell instance of a netlist as (master, name, {pin: net text})."""
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found.append((match.group(1), name, pins))
    return found


def clock_gates(cells):
    """Each clock gate's SE net, and the flops behind it through buffers and inverters."""
    loads = {}
    outputs = {}
    for master, name, pins in cells:
        outputs[name] = pins.get("Y")
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin))
    gates = {}
    for master, name, pins in cells:
        if not master.startswith("ICG"):
            continue
        flops = []
        nets = [pins.get("GCLK")]
        while nets:
            for load_master, load_name, load_pin in loads.get(nets.pop(), []):
                if load_master.startswith("SDF") and load_pin == "CLK":
                    flops.append(load_name)
                elif re.match(r"(BUF|INV|CKINV|HB)", load_master) and load_pin == "A":
                    nets.append(outputs[load_name])
        gates[name] = (pins.get("SE"), flops)
    return gates


def from_port(cells, net, port):
    """Whether a net is the port itself, or its copy through buffers or an even count of inverters."""
    drivers = {}
    for master, name, pins in cells:
        if re.match(r"(BUF|INV|CKINV|HB)", master) and "Y" in pins:
            drivers[pins["Y"]] = (master, pins.get("A"))
    inverted = False
    for _ in range(64):
        if net == port:
            return not inverted
        if net not in drivers:
            return False
        master, net = drivers[net]
        inverted ^= master.startswith(("INV", "CKINV"))
    return False


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(masters, provided, output):
    """Models of the kit's cells that the netlist uses, one per Vt flavour.

    The kit ships RVT models only, so each is renamed for the flavour in use.
    Register outputs get 10 ps of delay: the clock tree has none, and a flop
    on a deeper branch could otherwise take its neighbour's new value. The
    timing sections are dropped and the delayed inputs that their timing
    checks drive are assigned directly, because Icarus 12 leaves them open.
    """
    kit = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")), "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    files.append(os.path.join(kit, "empty.v"))
    for path in files:
        need_file(path, "cell model")

    primitives = {}
    modules = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)

    written = []
    missing = []
    with open(output, "w") as models:
        models.write("// Generated by checks/scan/scan_shift.py from the kit's cell models\n")
        models.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives.values():
            models.write(primitive + "\n\n")
        for master in sorted(masters):
            if master in provided:
                continue
            match = re.match(r"(.*_ASAP7_75t_)(R|L|SL)$", master)
            base = match.group(1) + "R" if match else None
            if base not in modules:
                missing.append(master)
                continue
            model = modules[base].replace("module " + base, "module " + master, 1)
            model = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", model)
            if "// Timing" in model:
                model = model[:model.index("// Timing")]
                delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b", model)))
                model += "".join(f"assign delayed_{pin} = {pin};\n\t" for pin in delayed) + "\nendmodule"
            elif "specify" in model:
                raise CheckError(f"model of {base} has a timing section without its label")
            models.write("`celldefine\n" + model + "\n`endcelldefine\n\n")
            written.append(master)
    if missing:
        raise CheckError("no cell model for " + ", ".join(sorted(missing)))
    return written


def slice_model(slice_text, chains, output):
    """Shift model of the slice: its ports, and its chains as registers of their lengths."""
    header = module_header(slice_text, "ciu_slice")
    lines = ["// Generated by checks/scan/scan_shift.py from the slice's netlist and chain table",
             "`timescale 1ns/10ps", "", header, ""]
    for chain, (clock, flops) in sorted(chains.items()):
        length = len(flops)
        state = f"chain_{chain}"
        # Every stage stores its SI and drives QN, so each one inverts.
        shifted = f"~scan_in[{chain}]" if length == 1 else f"~{{{state}[{length - 2}:0], scan_in[{chain}]}}"
        lines += [f"  reg [{length - 1}:0] {state};",
                  f"  always @(posedge {clock}) {state} <= #0.01 (scan_en === 1'b1) ? {shifted} : {{{length}{{1'bx}}}};",
                  f"  assign scan_out[{chain}] = {state}[{length - 1}];", ""]
    lines.append("endmodule")
    with open(output, "w") as model:
        model.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def stimulus(ports, chains, cycles, seed):
    """Walking one and walking zero, then random bits, a different stream per port."""
    streams = []
    for port in range(ports):
        generator = random.Random(seed * 1000 + port)
        bits = list(WALK) + [generator.randint(0, 1) for _ in range(cycles - len(WALK))]
        streams.append(bits if port in chains else [0] * cycles)
    return streams


def compare(chains, streams, response, cycles):
    """Per chain: compared bits, mismatches, unknowns and the first failing cycle."""
    ports = len(streams)
    results = {}
    for port, (clock, flops) in sorted(chains.items()):
        length = len(flops)
        parity = length % 2
        column = ports - 1 - port
        compared = mismatches = unknown = 0
        first = None
        for t in range(length, cycles):
            value = response[t][column]
            compared += 1
            if value not in "01":
                unknown += 1
            elif int(value) != streams[port][t - length] ^ parity:
                mismatches += 1
            else:
                continue
            if first is None:
                first = t
        results[port] = dict(clock=clock, length=length, parity=parity, compared=compared,
                             mismatches=mismatches, unknown=unknown, first=first,
                             measured=measured_length(streams[port], response, column, cycles)
                             if first is not None else length)
    return results


def measured_length(bits, response, column, cycles):
    """The shift delay, with either parity, that explains every known bit, if any."""
    known = [(t, int(line[column])) for t, line in enumerate(response) if line[column] in "01"]
    for delay in range(1, cycles - 64):
        for parity in (0, 1):
            matched = 0
            for t, value in known:
                if t < delay:
                    continue
                if value != bits[t - delay] ^ parity:
                    break
                matched += 1
            else:
                if matched >= 64:
                    return f"{delay}{' inv' if parity else ''}"
    return "none"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate, in place of --db")
    parser.add_argument("--chains", required=True, help="chain table of the level")
    parser.add_argument("--slice-db", help="slice database (top only)")
    parser.add_argument("--slice-netlist", help="slice netlist, in place of --slice-db")
    parser.add_argument("--slice-chains", help="slice chain table (top only)")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--slice-view", choices=["model", "netlist"], default="model")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    summary = os.path.join(arguments.out, "summary.txt")
    lines = []
    problems = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    try:
        status = run(arguments, say, problems)
    except CheckError as error:
        problems.append(str(error))
        status = ERROR
    except subprocess.TimeoutExpired as error:
        problems.append(f"time-out after {error.timeout:.0f} s: {' '.join(map(str, error.cmd[:2]))}")
        status = ERROR

    for problem in problems:
        say(f"ERROR: {problem}")
    verdict = "PASS" if status == PASS else "FAIL"
    say(f"SCAN SHIFT {arguments.level}: {verdict} ({time.time() - started:.0f} s)")
    with open(summary, "w") as output:
        output.write("\n".join(lines) + "\n")
    return status


def run(arguments, say, problems):
    need_tool("iverilog")
    need_tool("vvp")
    out = arguments.out
    top = arguments.level != "ciu_slice"
    findings = []

    # Netlists
    netlist = arguments.netlist
    if netlist is None:
        netlist = os.path.join(out, f"{arguments.level}.v")
        write_netlist(arguments.db, netlist, os.path.join(out, "write_netlist.log"))
    text, defined, masters = netlist_contents(netlist)
    sources = [netlist]
    say(f"netlist   {netlist}" + (f" (from {arguments.db})" if arguments.netlist is None else ""))

    # Chains of the level's own flops
    chains = {}
    try:
        own = read_chains(arguments.chains)
        chains.update(own)
        say(f"chains    {arguments.chains}: {len(own)} chains, {sum(len(f) for _, f in own.values())} flops")
    except CheckError as error:
        if not top:
            raise
        problems.append(f"{error}; the top's own chains are not checked")
        own = {}

    # Chain table against the netlist
    cells = instances(text)
    if own:
        scan_flops = {name for master, name, _ in cells if master.startswith("SDF")}
        listed = [flop.replace("\\", "") for _, flops in own.values() for flop in flops]
        say(f"flops     {len(scan_flops & set(listed))} of {len(scan_flops)} scan flops of the netlist on a chain")
        if len(set(listed)) != len(listed):
            findings.append(f"{len(listed) - len(set(listed))} flops stand twice in the chain table")
        if set(listed) - scan_flops:
            findings.append(f"{len(set(listed) - scan_flops)} flops of the chain table are no scan flops "
                            f"of the netlist, such as {sorted(set(listed) - scan_flops)[0]}")
        if scan_flops - set(listed):
            findings.append(f"{len(scan_flops - set(listed))} scan flops are on no chain, "
                            f"such as {sorted(scan_flops - set(listed))[0]}")

    # Slice chains, reached through the top's scan ports
    if top:
        slice_chains = read_chains(arguments.slice_chains)
        per_slice = max(slice_chains) + 1
        slice_netlist = arguments.slice_netlist
        if slice_netlist is None:
            slice_netlist = os.path.join(out, "ciu_slice.v")
            write_netlist(arguments.slice_db, slice_netlist, os.path.join(out, "write_slice_netlist.log"))
        slice_text, slice_defined, slice_masters = netlist_contents(slice_netlist)
        if "ciu_slice" not in slice_defined:
            raise CheckError(f"{slice_netlist} holds no module ciu_slice")
        if arguments.slice_view == "netlist":
            sources.append(slice_netlist)
            defined |= slice_defined
            for master, count in slice_masters.items():
                masters[master] = masters.get(master, 0) + count * arguments.slices
        else:
            model = os.path.join(out, "ciu_slice_shift_model.v")
            slice_model(slice_text, slice_chains, model)
            sources.append(model)
            defined.add("ciu_slice")
        for index in range(arguments.slices):
            for chain, entry in slice_chains.items():
                if index * per_slice + chain in chains:
                    raise CheckError(f"scan port {index * per_slice + chain} is in both chain tables")
                chains[index * per_slice + chain] = entry
        say(f"slices    {arguments.slices} x {len(slice_chains)} chains from {arguments.slice_chains}, "
            f"slice as {'its netlist' if arguments.slice_view == 'netlist' else 'a shift model of its chain table'}")

    # Clock gates of the level's own netlist
    gates = clock_gates(cells)
    on_scan_enable = [name for name, (enable, _) in gates.items() if from_port(cells, enable, "scan_en")]
    say(f"gates     {len(gates)} clock gates, {len(on_scan_enable)} with SE on scan_en, "
        f"{sum(len(flops) for _, flops in gates.values())} flops behind them")
    for name in sorted(set(gates) - set(on_scan_enable)):
        findings.append(f"clock gate {name} has SE on {gates[name][0]}, not on scan_en")

    ports = port_width(text, arguments.level, "scan_in")
    if port_width(text, arguments.level, "scan_out") != ports:
        raise CheckError("scan_in and scan_out differ in width")
    unchecked = sorted(set(range(ports)) - set(chains))
    beyond = sorted(set(chains) - set(range(ports)))
    if beyond:
        raise CheckError(f"chains {beyond} have no scan port")

    # Cell models
    provided = set(defined)
    for path in arguments.models:
        provided |= set(re.findall(r"^module\s+(\w+)", open(need_file(path, "model")).read(), re.M))
    sources += arguments.models
    library = os.path.join(out, "cells.v")
    written = cell_models(masters, provided, library)
    kit_instances = sum(count for master, count in masters.items() if master not in provided)
    say(f"cells     {kit_instances} instances of {len(written)} kit cells, models generated in {library}")

    # Stimulus
    longest = max(len(flops) for _, flops in chains.values())
    cycles = 2 * longest + len(WALK) + 32
    streams = stimulus(ports, chains, cycles, arguments.seed)
    stimulus_file = os.path.join(out, "stimulus.txt")
    with open(stimulus_file, "w") as output:
        for t in range(cycles):
            output.write("".join(str(streams[port][t]) for port in reversed(range(ports))) + "\n")

    # Compile and run
    binary = os.path.join(out, "scan_shift.vvp")
    response_file = os.path.join(out, "response.txt")
    if os.path.exists(response_file):
        os.remove(response_file)
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
               f"-DSCAN_DUT={arguments.level}", f"-DSCAN_PORTS={ports}", f"-DSCAN_CYCLES={cycles}",
               os.path.join(HERE, "scan_shift_tb.sv"), library] + sources
    start = time.time()
    with open(os.path.join(out, "compile.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    if status != 0:
        raise CheckError(f"iverilog failed (see {out}/compile.log)")
    compiled = time.time() - start

    start = time.time()
    with open(os.path.join(out, "sim.log"), "w") as log:
        status = subprocess.run(["vvp", "-n", binary, f"+stimulus={stimulus_file}",
                                 f"+response={response_file}"],
                                stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    simulated = time.time() - start
    response = [line.strip() for line in open(response_file)] if os.path.exists(response_file) else []
    if status != 0 or len(response) != cycles or any(len(line) != ports for line in response):
        raise CheckError(f"simulation ended early or wrote an unreadable response (see {out}/sim.log)")
    say(f"shift     {cycles} cycles at 10 ns, scan_en = scan_mode = 1, core_clk and ring_clk, "
        f"functional inputs open (X); compile {compiled:.0f} s, simulation {simulated:.0f} s")

    # Compare
    results = compare(chains, streams, response, cycles)
    say()
    say(f"{'chain':>5}  {'clock':<9} {'length':>6} {'parity':>6} {'bits':>6} {'wrong':>6} "
        f"{'X/Z':>6}  {'measured':<10} result")
    failed = []
    for port, result in sorted(results.items()):
        ok = result["mismatches"] == 0 and result["unknown"] == 0 and result["compared"] > 0
        if not ok:
            failed.append(port)
        say(f"{port:>5}  {result['clock']:<9} {result['length']:>6} "
            f"{'inv' if result['parity'] else 'same':>6} {result['compared']:>6} {result['mismatches']:>6} "
            f"{result['unknown']:>6}  {str(result['measured']):<10} "
            f"{'pass' if ok else 'FAIL from cycle ' + str(result['first'])}")
    say()
    flops = sum(result["length"] for result in results.values())
    say(f"{len(results) - len(failed)} of {len(results)} chains pass, {flops} flops, "
        f"{sum(r['compared'] for r in results.values())} bits compared")
    if failed:
        say("failing chains: " + " ".join(map(str, failed)))
    for finding in findings:
        say(f"FAULT: {finding}")
    if unchecked:
        problems.append(f"scan ports without a chain: {unchecked}")
    if failed or findings:
        return FAIL
    return ERROR if problems else PASS


if __name__ == "__main__":
    sys.exit(main())
