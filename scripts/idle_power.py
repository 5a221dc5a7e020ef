#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from power runs of the sign-off command."""

import argparse
import csv
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tomllib


class CheckError(Exception):
    pass


GROUPS = ("clock", "sequential", "combinational")
CLOCKS = ("lclk", "eclk", "rclk", "crossing", "none")
BRANCHES = ("trunk", "on", "core", "both")
OCCS = {"u_occ_l": "lclk", "u_occ_e": "eclk"}
GATES = ("on", "core")
WINDOWS = ("start-up", "quiet", "wake", "whole")

# The RTL trace and the netlist's activity must agree on each root gate's open share
DUTY_TOLERANCE_PCT = 0.5


def signoff_power(args, name, out, overrides, config=None):
    """One power-only sign-off run into its own folder; returns its report."""
    command = ["signoff", "run", config or args.config, "--only", "power", "-j", str(args.threads),
               "-D", f"build={args.build}", "--out", out]
    for entry in overrides:
        command += ["-D", entry]
    log = out + ".log"
    print(f"idle-power: {name}: {' '.join(command)}", flush=True)
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot run signoff: {error}")
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{name} run timed out after {args.timeout} s, log {log}")
    print(f"idle-power: {name}: {time.monotonic() - started:.0f} s, exit {status}", flush=True)

    # An --only run ends PARTIAL when every check it ran passed
    with open(log) as output:
        lines = [line.strip() for line in output if line.strip()]
    last = lines[-1] if lines else "no output"
    if status != 0 or not re.match(r"SIGNOFF PARTIAL \S+ \(not signed off\): 1 passed; not run: ", last):
        raise CheckError(f"{name} run ended with exit {status} and '{last}', log {log}")
    return os.path.join(out, "report.json")


def read_report(report, name):
    """The power figures of one report, with its run and its counting window."""
    try:
        with open(report) as text:
            content = json.load(text)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the {name} report {report}: {error}")
    if not isinstance(content, dict):
        raise CheckError(f"the {name} report {report} is not a JSON object")

    verdict = content.get("verdict")
    if verdict != "PARTIAL":
        raise CheckError(f"the {name} report's verdict is {verdict!r}, expected 'PARTIAL'")
    checks = content.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict) or power.get("status") != "pass":
        status = power.get("status") if isinstance(power, dict) else "missing"
        raise CheckError(f"the {name} report's power check is {status}")

    # The total's item names the run that gave the activity
    items = [item for item in power.get("items", []) if isinstance(item, dict) and item.get("name") == "total"]
    found = re.search(r" on the run (\S+), ", items[0].get("text", "")) if len(items) == 1 else None
    if not found:
        raise CheckError(f"the {name} report's power check does not name its run")

    # A window shows only as a note
    window = None
    notes = power.get("notes", [])
    if not isinstance(notes, list):
        raise CheckError(f"the {name} report's power notes are not a list")
    for note in notes:
        counted = re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)$", str(note))
        if counted:
            try:
                window = tuple(float(value) for value in counted.groups())
            except ValueError:
                raise CheckError(f"the {name} report's window note is not in numbers: {note!r}")

    figures = content.get("figures", {})
    values = {"run": found.group(1), "window": window}
    for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "leakage_power_mw", "pad_power_mw", "workload_ns"):
        value = figures.get(figure, 0.0 if figure == "pad_power_mw" else None)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
            raise CheckError(f"the {name} report has no usable {figure} ({value!r})")
        values[figure] = float(value)
    values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if values["cells_mw"] <= 0:
        raise CheckError(f"{name} standard-cell power is {values['cells_mw']:.4f} mW")
    return values


def cell_power(report, name):
    """Standard-cell power in mW of one report: the total less macros and pads."""
    values = read_report(report, name)
    return values["run"], values["cells_mw"], values["macro_power_mw"], values["workload_ns"]


def judge(workload_report, idle_report, idle_run, limit_pct):
    """Prints the figures and the verdict line; returns True on a pass."""
    workload_run, workload, workload_macros, workload_ns = cell_power(workload_report, "workload")
    run, idle, idle_macros, idle_ns = cell_power(idle_report, "idle")
    if run != idle_run or workload_run == idle_run:
        raise CheckError(f"the reports are of the runs {workload_run} and {run}, expected a workload and {idle_run}")
    share = 100.0 * idle / workload
    print(f"idle-power: run {workload_run} over {workload_ns} ns, run {run} over {idle_ns} ns")
    print(f"FIGURE workload_cell_power_mw {workload:.4f}")
    print(f"FIGURE workload_macro_power_mw {workload_macros:.4f}")
    print(f"FIGURE idle_cell_power_mw {idle:.4f}")
    print(f"FIGURE idle_macro_power_mw {idle_macros:.4f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    passed = share <= limit_pct
    print(f"{'PASS' if passed else 'FAIL'} idle_power_pct {share:.2f} (limit {limit_pct:g})")
    return passed


def macro_estimates(config):
    """power.macro_mw of a configuration and the files it includes, by macro cell."""
    estimates = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as text:
                content = tomllib.load(text)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read the configuration {path}: {error}")
        included = content.get("include", [])
        pending += [included] if isinstance(included, str) else list(included)
        found = content.get("power", {}).get("macro_mw", {})
        if not isinstance(found, dict):
            raise CheckError(f"power.macro_mw in {path} is not a table")
        for cell, value in found.items():
            if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
                raise CheckError(f"power.macro_mw.{cell} in {path} is {value!r}")
            estimates[cell] = float(value)
    return estimates


def read_table(path, header, name):
    """Rows of a tab-separated table with exactly the given header."""
    try:
        with open(path, newline="") as text:
            rows = list(csv.reader(text, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise CheckError(f"cannot read the {name} {path}: {error}")
    if not rows or rows[0] != list(header):
        raise CheckError(f"the {name} {path} does not start with the header {' '.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise CheckError(f"the {name} {path} line {number} has {len(row)} fields, expected {len(header)}")
    if len(rows) < 2:
        raise CheckError(f"the {name} {path} has no rows")
    return rows[1:]


def read_groups(path):
    """Group, clock and branch of each instance, from power_groups.tcl."""
    groups = {}
    for number, (instance, cell, group, clock, branch) in enumerate(
            read_table(path, ("instance", "cell", "group", "clock", "branch"), "group table"), start=2):
        if group not in GROUPS + ("macro", "physical"):
            raise CheckError(f"the group table {path} line {number} has the group {group!r}")
        if clock not in CLOCKS:
            raise CheckError(f"the group table {path} line {number} has the clock {clock!r}")
        if instance in groups:
            raise CheckError(f"the group table {path} lists {instance} twice")
        groups[instance] = (cell, group, clock, branch)
    return groups


def breakdown(run_folder, name, report, groups, estimates):
    """Power of a run by group and by clock, held to the report's own figures."""
    path = os.path.join(run_folder, "power", "instances.tsv")
    header = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = read_table(path, header, f"{name} instance table")
    if len(rows) != len(groups):
        raise CheckError(f"the {name} instance table has {len(rows)} instances, the group table {len(groups)}")

    by_group = {}
    by_clock = {}
    by_branch = {}
    leakage = {"cells": 0.0, "macro": 0.0}
    estimate_mw = 0.0
    for number, (instance, cell, *power) in enumerate(rows, start=2):
        if instance not in groups or groups[instance][0] != cell:
            raise CheckError(f"{path} line {number}: {instance} ({cell}) is not in the group table")
        try:
            internal, switching, leaked, total = (float(value) * 1e3 for value in power)
        except ValueError:
            raise CheckError(f"{path} line {number} has a figure that is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leaked, total)) or \
                abs(internal + switching + leaked - total) > 1e-9 + 1e-6 * abs(total):
            raise CheckError(f"{path} line {number}: the parts do not add up to the total")
        _, group, clock, branch = groups[instance]
        if group == "physical":
            if total != 0.0:
                raise CheckError(f"{path} line {number}: {instance} has no output but {total:.6f} mW")
            continue
        by_group[group] = by_group.get(group, 0.0) + total
        if group == "macro":
            leakage["macro"] += leaked
            if cell not in estimates:
                raise CheckError(f"{instance} is a {cell}, which has no power.macro_mw")
            estimate_mw += estimates[cell]
            continue
        leakage["cells"] += leaked
        key = (clock, group)
        by_clock[key] = by_clock.get(key, 0.0) + total
        if clock in OCCS.values():
            key = (clock, branch, group)
            by_branch[key] = by_branch.get(key, 0.0) + total

    # The sums must give the report's own figures to 1 nW, the macros with their estimate
    def agree(found, expected):
        return abs(found - expected) <= 1e-6 + 1e-9 * abs(expected)

    expected = {group: report[f"{group}_power_mw"] for group in GROUPS}
    expected["macro"] = report["macro_power_mw"] - estimate_mw
    for group, value in expected.items():
        if not agree(by_group.get(group, 0.0), value):
            raise CheckError(f"the {name} instances give {by_group.get(group, 0.0):.6f} mW of {group} power, "
                             f"the report {value:.6f}")
    if not agree(leakage["cells"] + leakage["macro"], report["leakage_power_mw"]):
        raise CheckError(f"the {name} instances give {leakage['cells'] + leakage['macro']:.6f} mW of leakage, "
                         f"the report {report['leakage_power_mw']:.6f}")
    return {"group": by_group, "clock": by_clock, "branch": by_branch, "leakage": leakage,
            "macro_estimate_mw": estimate_mw}


def read_trace(path, start_figure, end_figure):
    """Each branch gate's enable over time, and the window bounds, from the RTL idle run."""
    try:
        with open(path, errors="replace") as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the gate trace {path}: {error}")
    # The trace's own end lines come after the bench's verdict
    own = [line for line in lines if not line.startswith(("- ", "GATE "))]
    if not own or own[-1].strip() != "BENCH PASS" or \
            any(re.search(r"BENCH FAIL|^ERROR|%Error|Assertion failed", line) for line in lines):
        raise CheckError(f"the gate trace's bench run {path} did not pass")

    figures = {}
    states = {}
    ends = {}
    for number, line in enumerate(lines, start=1):
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) == 3 and parts[1] in (start_figure, end_figure):
                try:
                    figures[parts[1]] = float(parts[2])
                except ValueError:
                    raise CheckError(f"{path} line {number}: {parts[1]} is not a number")
            continue
        if not line.startswith("GATE "):
            continue
        found = re.match(r"GATE \S*\.(u_occ_[a-z]+)\.u_root_gate_trace (on|core|end) ([01-]) (\S+) (\d+) (\d+) (\d+)$",
                         line)
        if not found or found.group(1) not in OCCS:
            raise CheckError(f"{path} line {number} is not a gate trace line: {line!r}")
        occ, gate, state, stamp = found.group(1), found.group(2), found.group(3), found.group(4)
        try:
            stamp = float(stamp)
        except ValueError:
            raise CheckError(f"{path} line {number} has the time {stamp!r}")
        counts = [int(value) for value in found.groups()[4:]]
        if gate == "end":
            if occ in ends:
                raise CheckError(f"{path} line {number}: a second end for {occ}")
            ends[occ] = (stamp, counts)
            continue
        if state == "-":
            raise CheckError(f"{path} line {number}: no state for {occ} {gate}")
        changes = states.setdefault((occ, gate), [])
        if changes and stamp < changes[-1][0]:
            raise CheckError(f"{path} line {number}: time goes back")
        # Of several changes at one time the last one holds
        if changes and stamp == changes[-1][0]:
            changes[-1] = (stamp, int(state))
        else:
            changes.append((stamp, int(state)))

    for figure in (start_figure, end_figure):
        if figure not in figures:
            raise CheckError(f"the gate trace {path} prints no {figure}")
    for occ in OCCS:
        if occ not in ends:
            raise CheckError(f"the gate trace {path} has no end for {occ}")
        for gate in GATES:
            if (occ, gate) not in states or states[(occ, gate)][0][0] != 0.0:
                raise CheckError(f"the gate trace {path} has no state of {occ} {gate} from time 0")
    end = max(stamp for stamp, _ in ends.values())
    start, stop = figures[start_figure], figures[end_figure]
    if not 0.0 < start < stop < end:
        raise CheckError(f"the gate trace's windows are out of order: {start}, {stop}, {end} ns")
    windows = {"start-up": (0.0, start), "quiet": (start, stop), "wake": (stop, end), "whole": (0.0, end)}
    return states, ends, windows


def gate_states(states, windows):
    """Share of time open and openings of each gate in each window."""
    table = {}
    for (occ, gate), changes in states.items():
        for window, (low, high) in windows.items():
            open_ns = 0.0
            openings = 0
            for index, (stamp, state) in enumerate(changes):
                until = changes[index + 1][0] if index + 1 < len(changes) else high
                if state:
                    open_ns += max(0.0, min(until, high) - max(stamp, low))
                if state and index > 0 and not changes[index - 1][1] and low <= stamp < high:
                    openings += 1
            table[(occ, gate, window)] = (100.0 * open_ns / (high - low), openings)
    return table


def activity_duty(run_folder, name):
    """Share of time that each branch gate's enable is high in a power run's activity."""
    path = os.path.join(run_folder, "activity", "activity.tcl")
    duty = {}
    try:
        with open(path) as text:
            for line in text:
                found = re.match(r'set "::so::activity\((u_occ_[a-z]+)\.u_(on|core)_gate\.u_icg\.ENA\)" \{(\S+) (\S+)\}',
                                 line.strip())
                if found and found.group(1) in OCCS:
                    duty[(found.group(1), found.group(2))] = 100.0 * float(found.group(4))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the {name} activity {path}: {error}")
    for occ in OCCS:
        for gate in GATES:
            if (occ, gate) not in duty:
                raise CheckError(f"the {name} activity {path} has no enable of {occ} {gate}")
    return duty


def print_breakdowns(parts, reports):
    """Tables of the runs side by side, in mW."""
    names = list(parts)
    print(f"idle-power: standard-cell power by group, mW ({', '.join(names)})")
    for group in GROUPS:
        values = " ".join(f"{parts[name]['group'].get(group, 0.0):9.4f}" for name in names)
        print(f"  {group:<22} {values}")
    values = " ".join(f"{parts[name]['leakage']['cells']:9.4f}" for name in names)
    print(f"  {'leakage, of the above':<22} {values}")
    values = " ".join(f"{reports[name]['cells_mw']:9.4f}" for name in names)
    print(f"  {'standard cells':<22} {values}")
    values = " ".join(f"{parts[name]['group'].get('macro', 0.0):9.4f}" for name in names)
    print(f"  {'macros, Liberty':<22} {values}")
    values = " ".join(f"{parts[name]['macro_estimate_mw']:9.4f}" for name in names)
    print(f"  {'macros, estimate':<22} {values}")
    values = " ".join(f"{parts[name]['leakage']['macro']:9.4f}" for name in names)
    print(f"  {'macro leakage':<22} {values}")

    print(f"idle-power: standard-cell power by clock and group, mW ({', '.join(names)})")
    for clock in CLOCKS:
        for group in GROUPS:
            values = [parts[name]["clock"].get((clock, group), 0.0) for name in names]
            print(f"  {clock:<9} {group:<13} " + " ".join(f"{value:9.4f}" for value in values))
    print(f"idle-power: clock tree and registers by branch, mW ({', '.join(names)})")
    for clock in OCCS.values():
        for branch in BRANCHES:
            for group in ("clock", "sequential", "combinational"):
                values = [parts[name]["branch"].get((clock, branch, group), 0.0) for name in names]
                if any(values):
                    print(f"  {clock:<5} {branch:<6} {group:<13} " + " ".join(f"{value:9.4f}" for value in values))


def report_gates(trace, reports, runs, start_figure, end_figure):
    """Root gate states by window, held to the power runs' own activity."""
    states, ends, windows = read_trace(trace, start_figure, end_figure)
    table = gate_states(states, windows)
    bounds = ", ".join(f"{window} {low:.0f}-{high:.0f}" for window, (low, high) in windows.items())
    print(f"idle-power: windows of the RTL idle run (ns): {bounds}")
    print("idle-power: gate enables, % of the window open (openings)")
    for occ in OCCS:
        for gate in GATES:
            cells = " ".join(f"{table[(occ, gate, window)][0]:7.2f} ({table[(occ, gate, window)][1]:3d})"
                             for window in WINDOWS)
            print(f"  {occ}.u_{gate}_gate {cells}")
        stamp, (clock_edges, on_edges, core_edges) = ends[occ]
        if clock_edges == 0:
            raise CheckError(f"the gate trace counts no {OCCS[occ]} edge")
        print(f"  {occ}: {clock_edges} {OCCS[occ]} edges, {on_edges} passed the on gate and {core_edges} "
              f"the core gate ({100.0 * core_edges / clock_edges:.2f}%)")
        print(f"FIGURE idle_{OCCS[occ]}_core_open_quiet_pct {table[(occ, 'core', 'quiet')][0]:.2f}")
        print(f"FIGURE idle_{OCCS[occ]}_core_open_whole_pct {table[(occ, 'core', 'whole')][0]:.2f}")

    # The power runs must have counted the same windows of the same run
    low, high = windows["quiet"]
    quiet_window = reports["quiet"]["window"]
    if quiet_window is None or abs(quiet_window[0] - low) > 1.0 or abs(quiet_window[1] - high) > 1.0:
        raise CheckError(f"the quiet power run counted {quiet_window}, the RTL trace's window is {low:.0f}-{high:.0f}")
    for name, window in (("idle", "whole"), ("quiet", "quiet")):
        duty = activity_duty(runs[name], name)
        for occ in OCCS:
            for gate in GATES:
                traced = table[(occ, gate, window)][0]
                if abs(duty[(occ, gate)] - traced) > DUTY_TOLERANCE_PCT:
                    raise CheckError(f"{occ} {gate} gate is open {traced:.2f}% of the {window} RTL run and "
                                     f"{duty[(occ, gate)]:.2f}% in the {name} power run's activity")
        print(f"idle-power: the {name} power run's activity agrees with the trace: " +
              ", ".join(f"{occ} core {duty[(occ, 'core')]:.2f}%" for occ in OCCS))


def analyse(args, runs):
    """Whole-run judgement, then the quiet window, the breakdowns and the gates."""
    reports = {name: os.path.join(folder, "report.json") for name, folder in runs.items()}
    passed = judge(reports["workload"], reports["idle"], args.idle_run, args.limit_pct)

    values = {name: read_report(report, name) for name, report in reports.items()}
    for name in ("workload", "idle"):
        if values[name]["window"] is not None:
            raise CheckError(f"the {name} run counted only {values[name]['window']}, not the whole run")
    quiet = values["quiet"]
    if quiet["run"] != args.idle_run or quiet["window"] is None:
        raise CheckError(f"the quiet report is of the run {quiet['run']} with the window {quiet['window']}")
    share = 100.0 * quiet["cells_mw"] / values["workload"]["cells_mw"]
    print(f"idle-power: quiet window {quiet['window'][0]:.0f} to {quiet['window'][1]:.0f} ns of run {quiet['run']}")
    print(f"FIGURE quiet_cell_power_mw {quiet['cells_mw']:.4f}")
    print(f"FIGURE quiet_power_pct {share:.2f}")

    groups = read_groups(args.groups)
    estimates = macro_estimates(args.config)
    parts = {name: breakdown(runs[name], name, values[name], groups, estimates) for name in runs}
    print_breakdowns(parts, values)
    report_gates(args.trace, values, runs, args.quiet_from, args.quiet_to)

    if args.summary:
        summary = {name: {"report": {key: value for key, value in values[name].items()},
                          "group": parts[name]["group"], "leakage": parts[name]["leakage"],
                          "macro_estimate_mw": parts[name]["macro_estimate_mw"],
                          "clock": {f"{clock} {group}": value for (clock, group), value in parts[name]["clock"].items()},
                          "branch": {" ".join(key): value for key, value in parts[name]["branch"].items()}}
                   for name in runs}
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
    return passed


def self_test():
    """The judgement and the parsing on made-up inputs: sane ones pass, and every broken one fails."""
    def report(run="test=workload", power=40.0, macros=10.0, status="pass", verdict="PARTIAL"):
        total = {"name": "total", "status": status, "text": f"{power} mW on the run {run}, mode func, corner TT"}
        return {"verdict": verdict, "checks": {"power": {"status": status, "items": [total]}},
                "figures": {"power_mw": power, "macro_power_mw": macros, "pad_power_mw": 0.0, "workload_ns": 1000.0,
                            "clock_power_mw": 1.0, "sequential_power_mw": 1.0, "combinational_power_mw": 1.0,
                            "leakage_power_mw": 0.1}}

    def idle(**change):
        return report(**dict({"run": "test=idle", "power": 13.0, "macros": 9.0}, **change))

    def without(content, figure):
        del content["figures"][figure]
        return content

    def without_run(content):
        content["checks"]["power"]["items"] = []
        return content

    cases = [
        ("sane pair", report(), idle(), True),
        ("idle over the limit", report(), idle(power=20.0), False),
        ("idle power missing", report(), without(idle(), "power_mw"), False),
        ("macro power missing", report(), without(idle(), "macro_power_mw"), False),
        ("idle power check failed", report(), idle(status="fail"), False),
        ("workload run failed", report(verdict="FAIL"), idle(), False),
        ("idle run not named", report(), without_run(idle()), False),
        ("idle report of the workload run", report(), idle(run="test=workload"), False),
        ("figure not a number", report(), idle(power="13.0"), False),
        ("macros above the total", report(), idle(power=8.0), False),
        ("no workload report", None, idle(), False),
    ]
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, workload_content, idle_content, expected) in enumerate(cases):
            paths = []
            for kind, content in (("workload", workload_content), ("idle", idle_content)):
                path = os.path.join(folder, f"{number}_{kind}.json")
                if content is not None:
                    with open(path, "w") as out:
                        json.dump(content, out)
                paths.append(path)
            try:
                passed = judge(paths[0], paths[1], "test=idle", 15.0)
            except CheckError as error:
                print(f"idle-power: {error}")
                passed = False
            print(f"idle-power-selftest: {name}: {'passed' if passed else 'failed'}, "
                  f"expected to {'pass' if expected else 'fail'}")
            if passed != expected:
                wrong.append(name)

        # Breakdown of a made-up run of four instances
        group_header = "instance\tcell\tgroup\tclock\tbranch"
        group_rows = ["clkbuf\tBUFx4\tclock\tlclk\tcore", "flop\tSDFHx1\tsequential\tlclk\tcore",
                      "gate\tAND2x2\tcombinational\tcrossing\teclk+lclk", "ram\tfakeram_256x128\tmacro\tlclk\tcore",
                      "fill\tFILLER\tphysical\tnone\t-"]
        instance_header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        instance_rows = ["clkbuf\tBUFx4\t0.001\t0.0005\t0.0\t0.0015", "flop\tSDFHx1\t0.002\t0.0\t0.0001\t0.0021",
                         "gate\tAND2x2\t0.0001\t0.0001\t0.0\t0.0002", "ram\tfakeram_256x128\t0.003\t0.0\t0.001\t0.004",
                         "fill\tFILLER\t0.0\t0.0\t0.0\t0.0"]
        figures = {"clock_power_mw": 1.5, "sequential_power_mw": 2.1, "combinational_power_mw": 0.2,
                   "macro_power_mw": 9.0, "leakage_power_mw": 1.1}

        def replaced(rows, index, row):
            return rows[:index] + [row] + rows[index + 1:]

        breakdown_cases = [
            ("sane breakdown", group_rows, instance_rows, figures, True),
            ("instance not grouped", group_rows[:1] + group_rows[2:], instance_rows, figures, False),
            ("unknown group", replaced(group_rows, 0, "clkbuf\tBUFx4\tclocks\tlclk\tcore"), instance_rows, figures,
             False),
            ("short instance line", group_rows, replaced(instance_rows, 1, "flop\tSDFHx1\t0.002\t0.0\t0.0001"),
             figures, False),
            ("instance figure not a number", group_rows, replaced(instance_rows, 1, "flop\tSDFHx1\t0.002\t0.0\tnan?\t0.0021"),
             figures, False),
            ("parts not adding up", group_rows, replaced(instance_rows, 1, "flop\tSDFHx1\t0.002\t0.0\t0.0\t0.0021"),
             figures, False),
            ("clock power differs from the report", group_rows, instance_rows,
             dict(figures, clock_power_mw=1.6), False),
            ("macro estimate missing from the report", group_rows, instance_rows,
             dict(figures, macro_power_mw=4.0), False),
        ]
        for number, (name, groups, instances, content, expected) in enumerate(breakdown_cases):
            run = os.path.join(folder, f"run{number}")
            os.makedirs(os.path.join(run, "power"))
            group_path = os.path.join(folder, f"groups{number}.tsv")
            with open(group_path, "w") as out:
                out.write("\n".join([group_header] + groups) + "\n")
            with open(os.path.join(run, "power", "instances.tsv"), "w") as out:
                out.write("\n".join([instance_header] + instances) + "\n")
            try:
                parts = breakdown(run, name, content, read_groups(group_path), {"fakeram_256x128": 5.0})
                passed = abs(parts["group"]["clock"] - 1.5) < 1e-9 and parts["macro_estimate_mw"] == 5.0
            except CheckError as error:
                print(f"idle-power: {error}")
                passed = False
            print(f"idle-power-selftest: {name}: {'passed' if passed else 'failed'}, "
                  f"expected to {'pass' if expected else 'fail'}")
            if passed != expected:
                wrong.append(name)

        # Gate trace of a made-up idle run
        trace = ["GATE sra_tb.dut.u_occ_l.u_root_gate_trace on 1 0.000 0 0 0",
                 "GATE sra_tb.dut.u_occ_l.u_root_gate_trace core 1 0.000 0 0 0",
                 "GATE sra_tb.dut.u_occ_e.u_root_gate_trace on 1 0.000 0 0 0",
                 "GATE sra_tb.dut.u_occ_e.u_root_gate_trace core 1 0.000 0 0 0",
                 "GATE sra_tb.dut.u_occ_l.u_root_gate_trace core 0 500.000 500 500 500",
                 "FIGURE idle_start_ns 1000",
                 "FIGURE idle_end_ns 2000",
                 "GATE sra_tb.dut.u_occ_l.u_root_gate_trace core 1 2500.000 2500 2500 500",
                 "GATE sra_tb.dut.u_occ_l.u_root_gate_trace end - 3000.000 3000 3000 1000",
                 "GATE sra_tb.dut.u_occ_e.u_root_gate_trace end - 3000.000 3000 3000 3000",
                 "BENCH PASS"]
        trace_cases = [
            ("sane trace", trace, True),
            ("bench failed", trace[:-1] + ["BENCH FAIL"], False),
            ("no idle_end_ns", [line for line in trace if "idle_end_ns" not in line], False),
            ("no end of u_occ_e", [line for line in trace if "u_occ_e.u_root_gate_trace end" not in line], False),
            ("broken gate line", replaced(trace, 4, "GATE sra_tb.dut.u_occ_l.u_root_gate_trace core 0 500.000"),
             False),
            ("time going back", replaced(trace, 7, "GATE sra_tb.dut.u_occ_l.u_root_gate_trace core 1 400.000 0 0 0"),
             False),
            ("gate without a start", trace[:2] + trace[3:], False),
        ]
        for number, (name, lines, expected) in enumerate(trace_cases):
            path = os.path.join(folder, f"trace{number}.log")
            with open(path, "w") as out:
                out.write("\n".join(lines) + "\n")
            try:
                states, _, windows = read_trace(path, "idle_start_ns", "idle_end_ns")
                table = gate_states(states, windows)
                passed = table[("u_occ_l", "core", "quiet")] == (0.0, 0) and \
                    table[("u_occ_l", "core", "wake")] == (50.0, 1) and table[("u_occ_l", "core", "start-up")][0] == 50.0
            except CheckError as error:
                print(f"idle-power: {error}")
                passed = False
            print(f"idle-power-selftest: {name}: {'passed' if passed else 'failed'}, "
                  f"expected to {'pass' if expected else 'fail'}")
            if passed != expected:
                wrong.append(name)

    if wrong:
        print(f"idle-power-selftest: wrong verdict on {', '.join(wrong)}")
    print(f"idle-power-selftest: {'FAIL' if wrong else 'PASS'}")
    return not wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/sra.toml")
    parser.add_argument("--build", default="build", help="the build folder that holds final/ and flow/synth/")
    parser.add_argument("--out", help="folder for the three runs")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--quiet-from", default="idle_start_ns", help="figure that the idle run prints")
    parser.add_argument("--quiet-to", default="idle_end_ns", help="figure that the idle run prints")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--groups", help="group, clock and branch of each instance (power_groups.tcl)")
    parser.add_argument("--trace", help="log of the RTL idle run with root_gate_trace.sv bound in")
    parser.add_argument("--summary", help="JSON file for the breakdowns")
    parser.add_argument("--reuse", action="store_true", help="judge the runs already in --out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    try:
        if not args.out or not args.groups or not args.trace:
            raise CheckError("--out, --groups and --trace are all needed")
        runs = {name: os.path.join(args.out, name) for name in ("workload", "idle", "quiet")}
        if not args.reuse:
            if not shutil.which("signoff"):
                raise CheckError("signoff not found")
            os.makedirs(args.out, exist_ok=True)

            # The quiet window needs its own configuration, since a window is no [vars] entry
            base = os.path.splitext(os.path.basename(args.config))[0]
            quiet_config = os.path.join(args.out, f"{base}-quiet.toml")
            with open(quiet_config, "w") as out:
                out.write(f"# Generated by scripts/idle_power.py: the idle run's quiet window\n"
                          f"include = {json.dumps(args.config)}\n\n"
                          f"[power]\nfrom_ns = {json.dumps(args.quiet_from)}\nto_ns = {json.dumps(args.quiet_to)}\n")

            # Workload as the sign-off configuration sets it, then the idle run whole and its quiet window
            signoff_power(args, "workload", runs["workload"], [])
            signoff_power(args, "idle", runs["idle"], [f"power_run={args.idle_run}"])
            signoff_power(args, "quiet", runs["quiet"], [f"power_run={args.idle_run}"], quiet_config)
        passed = analyse(args, runs)
    except CheckError as error:
        print(f"FAIL idle-power could not run: {error}")
        print("idle-power: FAIL")
        return 1

    print(f"idle-power: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
