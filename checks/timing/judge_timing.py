#!/usr/bin/env python3
# ============================================================================
# judge_timing.py: flat timing, slice budgets and clock skew
# ============================================================================
"""Judge the flat sessions written by flat_timing.tcl.

    judge_timing.py flat    RESULTS REPORT
    judge_timing.py budgets RESULTS REPORT BUDGET_SDC
    judge_timing.py skew    RESULTS REPORT

RESULTS holds one folder per session, named MODE_CORNER. Exit status 0 is a
pass, 1 a failure on the figures and 2 a check that could not run.
"""

import csv
import fnmatch
import os
import subprocess
import sys

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Sanukite-CIU Specification: 2 Clocks, resets and modes (setup at SS, hold
# at SS and FF, 35 ps and 8 ps of uncertainty, func and shift), 5.6 Clock
# structure (registers on paths between the levels within 5% of the period)
# and 6 Partition budgets.
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
SETUP_CORNERS = ("SS",)
HOLD_CORNERS = ("SS", "FF")
SETUP_UNCERTAINTY_PS = 35.0
HOLD_UNCERTAINTY_PS = 8.0
SKEW_SHARE = 0.05

SUMMARY_KEYS = ("mode", "corner", "clocks", "periods_ps", "wires", "top_netlist", "slice_netlist",
                "top_spef", "slice_spef", "open_gates", "unannotated", "unannotated_loaded", "extra_sdc", "slices", "setup_wns_ps",
                "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing")

HERE = os.path.dirname(os.path.abspath(__file__))


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------
def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun("%s: %r is not a number" % (what, text))


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise CannotRun("%s is missing (the session did not finish)" % path)
    summary = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise CannotRun("%s: unparsed line %r" % (path, line.rstrip()))
            summary[parts[0]] = parts[1].strip()
    if summary.get("complete") != "yes":
        raise CannotRun("%s is incomplete" % path)
    lacking = [key for key in SUMMARY_KEYS if key not in summary]
    if lacking:
        raise CannotRun("%s lacks %s" % (path, ", ".join(lacking)))
    periods = {}
    for item in summary["periods_ps"].split():
        name, _, value = item.partition("=")
        periods[name] = number(value, path)
    summary["periods"] = periods
    return summary


def read_table(folder, name, columns):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and set(columns) - set(rows[0]):
        raise CannotRun("%s lacks columns %s" % (path, sorted(set(columns) - set(rows[0]))))
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            raise CannotRun("%s: unparsed row %r" % (path, row))
    return rows


def sessions(results):
    # A fault run may name fewer sessions in CHECK_SESSIONS, as MODE_CORNER words
    wanted = SESSIONS
    if os.environ.get("CHECK_SESSIONS"):
        wanted = [tuple(word.split("_", 1)) for word in os.environ["CHECK_SESSIONS"].split()]
    found = []
    for mode, corner in wanted:
        folder = os.path.join(results, "%s_%s" % (mode, corner))
        found.append((mode, corner, folder, read_summary(folder)))
    return found


def header(found):
    summary = found[0][3]
    lines = [
        "Top netlist    %s" % summary["top_netlist"],
        "Slice netlist  %s (all %d instances)" % (summary["slice_netlist"], len(summary["slices"].split())),
        "Top SPEF       %s" % summary["top_spef"],
        "Slice SPEF     %s" % summary["slice_spef"],
        "Wires          %s" % summary["wires"],
        "Clocks         %s" % summary["clocks"],
    ]
    gated = sum(int(number(entry[3]["open_gates"], "open_gates")) for entry in found)
    if gated:
        lines.append("In shift, the test enables of %d clock gates are read as unknown, so that the" % (
            gated // sum(1 for entry in found if entry[0] == "shift")))
        lines.append("gated registers are clocked (OpenSTA passes no edge through a gate held open).")
    if summary["extra_sdc"] != "none":
        lines.append("Extra SDC      %s" % summary["extra_sdc"])
    if "extracted" not in summary["wires"]:
        lines.append("The parasitics are not extracted, so these figures are estimates.")
    if summary["clocks"] != "propagated":
        lines.append("No clock tree is built, so the clocks are ideal.")
    return lines


def finish(name, report, lines, faults, note=""):
    verdict = "FAIL" if faults else "PASS"
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write("%s: %s\n\n" % (name, verdict))
        handle.write("\n".join(lines) + "\n\n")
        handle.write("%d faults\n" % len(faults))
        for text in faults:
            handle.write("  %s\n" % text)
    print("\n".join(lines))
    for text in faults[:20]:
        print("  fault: %s" % text)
    if len(faults) > 20:
        print("  ... %d more in %s" % (len(faults) - 20, report))
    print("%s %s%s (%d faults, report %s)" % (verdict, name, note, len(faults), report))
    return 1 if faults else 0


def source_note(found):
    summary = found[0][3]
    parts = []
    if "extracted" not in summary["wires"]:
        parts.append("estimated wires")
    if summary["clocks"] != "propagated":
        parts.append("ideal clocks")
    return " [%s]" % ", ".join(parts) if parts else ""


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def judge_flat(results, report):
    found = sessions(results)
    lines = header(found) + [""]
    faults = []
    lines.append("Whole design, ps                      setup WNS      TNS  failing    hold WNS      TNS  failing")
    for mode, corner, folder, summary in found:
        figures = {}
        for key in ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing"):
            figures[key] = number(summary[key], "%s %s" % (folder, key))
        lines.append("  %-5s %-2s                          %10.1f %10.1f %8d  %10.1f %8.1f %8d" % (
            mode, corner, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing"],
            figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing"]))
        if corner in SETUP_CORNERS and figures["setup_wns_ps"] < 0:
            faults.append("%s %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints" % (
                mode, corner, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing"]))
        if corner in HOLD_CORNERS and figures["hold_wns_ps"] < 0:
            faults.append("%s %s: hold WNS %.1f ps, TNS %.1f ps, %d endpoints" % (
                mode, corner, figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing"]))
    lines.append("  (setup is judged at SS, hold at SS and FF)")

    lines.append("")
    lines.append("Drivers without parasitics (all / with loads)")
    for mode, corner, folder, summary in found:
        loaded = int(number(summary["unannotated_loaded"], folder))
        lines.append("  %-5s %-2s %8d %8d" % (mode, corner, int(number(summary["unannotated"], folder)), loaded))
        if loaded:
            faults.append("%s %s: %d drivers with loads have no parasitics (%s/unannotated.txt)" % (
                mode, corner, loaded, folder))

    lines.append("")
    lines.append("Worst path across each slice boundary, ps")
    for mode, corner, folder, summary in found:
        rows = read_table(folder, "crossing.tsv", ["check", "slice", "slack_ps", "startpoint", "endpoint"])
        if len(rows) != 2 * len(summary["slices"].split()):
            raise CannotRun("%s/crossing.tsv holds %d rows" % (folder, len(rows)))
        for check in ("setup", "hold"):
            picked = [row for row in rows if row["check"] == check]
            worst = min(picked, key=lambda row: number(row["slack_ps"], folder))
            lines.append("  %-5s %-2s %-5s  worst %-9s %8.1f  %s -> %s" % (
                mode, corner, check, worst["slice"], number(worst["slack_ps"], folder),
                worst["startpoint"], worst["endpoint"]))
            lines.append("               by slice " + " ".join(
                "%s:%.0f" % (row["slice"].replace("u_slice", "s"), number(row["slack_ps"], folder))
                for row in picked))
    lines.append("  Full paths: crossing_setup.txt and crossing_hold.txt in each session folder.")
    return finish("check-flat", report, lines, faults, source_note(found))


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
def clock_pins(folder):
    rows = read_table(folder, "clock_pins.tsv", ["clock", "level", "pin", "cell", "early", "late"])
    if not rows:
        raise CannotRun("%s/clock_pins.tsv lists no register" % folder)
    return rows


def middle(row, folder):
    return (number(row["early"], folder) + number(row["late"], folder)) / 2.0


def slice_means(folder, summary):
    """Mean clock arrival at each slice's registers, for each clock."""
    if summary["clocks"] != "propagated":
        return None
    sums = {}
    for row in clock_pins(folder):
        if row["level"] == "top" or row["cell"].startswith("fakeram"):
            continue
        key = (row["level"], row["clock"])
        total, count = sums.get(key, (0.0, 0))
        sums[key] = (total + middle(row, folder), count + 1)
    return {key: total / count for key, (total, count) in sums.items()}


# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------
def budget_table(budget_file, mode, core_period):
    command = ["tclsh", os.path.join(HERE, "budget_table.tcl"), budget_file, mode, "%g" % core_period]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun("budget_table.tcl: %s" % error)
    if result.returncode != 0:
        raise CannotRun("budget_table.tcl: %s" % result.stderr.strip())
    entries = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] not in ("input", "output") or fields[1] not in ("max", "min"):
            raise CannotRun("budget_table.tcl: unparsed line %r" % line)
        entries.append({"kind": fields[0], "side": fields[1], "clock": fields[2],
                        "delay": number(fields[3], budget_file), "filter": fields[4],
                        "patterns": fields[5:]})
    return entries


def port_matches(pattern, port):
    # Brackets in a port pattern name a bus bit, never a character class
    escaped = "".join("[[]" if char == "[" else "[]]" if char == "]" else char for char in pattern)
    return fnmatch.fnmatchcase(port, escaped)


def budget_of(entries, port, direction):
    """The last delay of each side that names the port, as the timer keeps it."""
    found = {}
    for entry in entries:
        if entry["filter"] not in ("any", direction):
            continue
        if any(port_matches(pattern, port) for pattern in entry["patterns"]):
            found[entry["side"]] = entry
    return found


def judge_budgets(results, report, budget_file):
    if not os.path.isfile(budget_file):
        raise CannotRun("cannot read %s" % budget_file)
    found = sessions(results)
    lines = header(found) + ["Budget file    %s" % budget_file, ""]
    faults = []
    lines.append("Worst margin against the slice's budget, ps (negative fails), with the port")
    lines.append("  %-5s %-2s %-9s %-24s %-24s %-24s %-24s" % (
        "mode", "", "slice", "input setup", "input hold", "output setup", "output hold"))
    skipped = set()
    misses = {}
    tables = {}
    timed_somewhere = set()
    for mode, corner, folder, summary in found:
        rows = read_table(folder, "ports.tsv", ["slice", "port", "direction", "inner_pin", "driver_cell",
                                                "arrival_max", "arrival_min", "required_max", "required_min"])
        if not rows:
            raise CannotRun("%s/ports.tsv lists no port" % folder)
        tables[folder] = rows
        timed_somewhere.update((row["slice"], row["port"]) for row in rows if row["arrival_max"] != "none")
    for mode, corner, folder, summary in found:
        core_period = summary["periods"].get("core_clk")
        if core_period is None:
            raise CannotRun("%s: no core_clk period" % folder)
        entries = budget_table(budget_file, mode, core_period)
        means = slice_means(folder, summary)
        rows = tables[folder]
        worst = {}
        for row in rows:
            slice_name, port, direction = row["slice"], row["port"], row["direction"]
            budget = budget_of(entries, port, direction)
            timed = row["arrival_max"] != "none"
            if not budget:
                if port in ("core_clk", "ring_clk") or not timed:
                    skipped.add("%s (%s)" % (port, "clock" if port.endswith("_clk") else "untimed, no budget"))
                    continue
                faults.append("%s %s %s/%s: timed but has no budget" % (mode, corner, slice_name, port))
                continue
            if set(budget) != {"max", "min"}:
                faults.append("%s %s %s: budget lacks -%s" % (mode, corner, port,
                                                               "min" if "max" in budget else "max"))
                continue
            if row["driver_cell"].startswith("TIE"):
                skipped.add("%s (tied off in the slice)" % port)
                continue
            # Scan enable deselects the functional inputs of the port registers in shift
            if not timed and (slice_name, port) in timed_somewhere:
                skipped.add("%s in %s (untimed in that mode)" % (port.split("[")[0], mode))
                continue
            if not timed:
                faults.append("%s %s %s/%s: has a budget but is timed in no mode" % (
                    mode, corner, slice_name, port))
                continue
            clock = budget["max"]["clock"]
            period = summary["periods"].get(clock)
            if period is None:
                raise CannotRun("%s: no period for %s" % (folder, clock))
            mean = 0.0
            if means is not None:
                if (slice_name, clock) not in means:
                    raise CannotRun("%s: no %s register in %s" % (folder, clock, slice_name))
                mean = means[(slice_name, clock)]
            margins = {}
            if direction == "input":
                margins["input setup"] = budget["max"]["delay"] - (number(row["arrival_max"], folder) - mean)
                margins["input hold"] = (number(row["arrival_min"], folder) - mean) - budget["min"]["delay"]
            else:
                if row["required_max"] == "none" and row["required_min"] == "none":
                    skipped.add("%s/%s (reaches no timed endpoint in the top)" % (slice_name, port))
                    continue
                if row["required_max"] == "none" or row["required_min"] == "none":
                    faults.append("%s %s %s/%s: a required time on one side only" % (
                        mode, corner, slice_name, port))
                    continue
                margins["output setup"] = (number(row["required_max"], folder) - mean) - (
                    period - SETUP_UNCERTAINTY_PS - budget["max"]["delay"])
                margins["output hold"] = (HOLD_UNCERTAINTY_PS - budget["min"]["delay"]) - (
                    number(row["required_min"], folder) - mean)
            for kind, margin in margins.items():
                judged = corner in (SETUP_CORNERS if kind.endswith("setup") else HOLD_CORNERS)
                key = (slice_name, kind)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, port)
                if judged and margin < 0:
                    group = (mode, corner, port.split("[")[0], kind)
                    count, least, where = misses.get(group, (0, 0.0, ""))
                    misses[group] = (count + 1, min(least, margin),
                                     where if least <= margin else slice_name)
                    faults.append("%s %s %s/%s: %s misses by %.1f ps" % (
                        mode, corner, slice_name, port, kind, -margin))
        for slice_name in summary["slices"].split():
            cells = []
            for kind in ("input setup", "input hold", "output setup", "output hold"):
                if (slice_name, kind) in worst:
                    margin, port = worst[(slice_name, kind)]
                    cells.append("%8.1f %-15s" % (margin, port[:15]))
                else:
                    cells.append("%8s %-15s" % ("-", ""))
            lines.append("  %-5s %-2s %-9s %s" % (mode, corner, slice_name, " ".join(cells)))
    lines.append("  (setup budgets are judged at SS, hold budgets at SS and FF)")
    if misses:
        lines.append("")
        lines.append("Misses by port group")
        lines.append("  %-5s %-2s %-14s %-13s %6s %9s  %s" % ("mode", "", "port", "check", "ports", "worst", "in"))
        for (mode, corner, port, kind), (count, least, where) in sorted(misses.items()):
            lines.append("  %-5s %-2s %-14s %-13s %6d %9.1f  %s" % (mode, corner, port, kind, count, least, where))
    lines.append("")
    lines.append("Margins count from the mean clock arrival at each slice's own registers. An input is timed")
    lines.append("at its load inside the slice and an output at its driver inside the slice, so the stub")
    lines.append("from the pin to the slice's port buffer counts against the top.")
    lines.append("Not judged:")
    lines.extend("  " + text for text in sorted(skipped))
    return finish("check-budgets", report, lines, faults, source_note(found))


# ----------------------------------------------------------------------------
# Skew and insertion
# ----------------------------------------------------------------------------
def judge_skew(results, report):
    found = sessions(results)
    lines = header(found) + [""]
    faults = []
    for mode, corner, folder, summary in found:
        if summary["clocks"] != "propagated":
            raise CannotRun("%s %s: the clocks are ideal (no tree in the inputs), so arrivals, skew and "
                            "insertion cannot be measured" % (mode, corner))
    lines.append("Clock arrival at register clock pins, ps (mean of early and late)")
    lines.append("  %-5s %-2s %-8s %-9s %6s %8s %8s %8s %8s" % (
        "mode", "", "clock", "level", "count", "min", "mean", "max", "spread"))
    for mode, corner, folder, summary in found:
        pins = clock_pins(folder)
        arrival = {}
        groups = {}
        for row in pins:
            if row["cell"].startswith("fakeram"):
                continue
            value = middle(row, folder)
            arrival[(row["clock"], row["pin"].rsplit("/", 1)[0])] = value
            groups.setdefault((row["clock"], row["level"]), []).append(value)
            groups.setdefault((row["clock"], "all"), []).append(value)
        for (clock, level), values in sorted(groups.items()):
            lines.append("  %-5s %-2s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" % (
                mode, corner, clock, level, len(values), min(values), sum(values) / len(values),
                max(values), max(values) - min(values)))

        # Registers on paths between the levels, one group per slice
        boundary = read_table(folder, "boundary_registers.tsv", ["slice", "side", "register"])
        if not boundary:
            raise CannotRun("%s/boundary_registers.tsv lists no register" % folder)
        members = {}
        for row in boundary:
            for clock in summary["periods"]:
                if (clock, row["register"]) in arrival:
                    members.setdefault((row["slice"], clock), []).append(arrival[(clock, row["register"])])
        for (slice_name, clock), values in sorted(members.items()):
            limit = SKEW_SHARE * summary["periods"][clock]
            spread = max(values) - min(values)
            lines.append("  %-5s %-2s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f  boundary, limit %.1f" % (
                mode, corner, clock, slice_name, len(values), min(values), sum(values) / len(values),
                max(values), spread, limit))
            if spread > limit:
                faults.append("%s %s %s: registers on paths across %s spread by %.1f ps, above %.1f" % (
                    mode, corner, clock, slice_name, spread, limit))
    lines.append("")
    lines.append("Boundary rows hold the registers on each side of a slice's ports, the top's and the slice's.")
    return finish("check-skew", report, lines, faults, source_note(found))


def main(argv):
    if len(argv) < 3 or argv[0] not in ("flat", "budgets", "skew"):
        print(__doc__)
        return 2
    kind, results, report = argv[0], argv[1], argv[2]
    try:
        if kind == "flat":
            return judge_flat(results, report)
        if kind == "budgets":
            if len(argv) != 4:
                raise CannotRun("budgets needs the budget SDC")
            return judge_budgets(results, report, argv[3])
        return judge_skew(results, report)
    except CannotRun as error:
        name = "check-" + kind
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("%s: FAIL\n\ncannot run: %s\n" % (name, error))
        print("FAIL %s: cannot run: %s" % (name, error))
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
