#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from the testbench's runs on the final netlist."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)\s*$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$")
POWER_LINE = re.compile(r"^power: (\w+) ([0-9.eE+-]+)$")
ANNOTATION_LINE = re.compile(r"^activity: (\d+) of (\d+) pins annotated$")

# Wraps the bench so that a run can write its activity and stop at a given time. Verilator's SAIF
# counts from time 0 whenever the dump opens, so every dump opens at 0 and a window is the
# difference of two dumps that stop at its two ends.
HARNESS = """`timescale 1ns/1ps
module power_window;
  {top} bench ();
  string saif;
  real stop_ns;
  initial begin
    if ($value$plusargs("power_saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench);
    end
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $finish;
    end
  end
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Exit status of a command; on a time-out its whole process group is stopped."""
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s: {' '.join(command[:2])}, log {log}")


def cell_models(kit_models, lefs, folder):
    """Kit models of every Vt, with a clock-to-output delay, and empty modules for cells without logic."""
    os.makedirs(folder, exist_ok=True)
    sources = sorted(name for name in os.listdir(kit_models) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        raise CheckError(f"no kit cell models in {kit_models}")
    files = []
    delayed = 0
    for name in sources:
        with open(os.path.join(kit_models, name)) as model:
            text = model.read()
        # The netlist's clock tree has buffers, so a register with a deeper clock could take its
        # neighbour's new value on the same edge. A 10 ps output delay keeps the simulation in
        # order, as hold timing does in silicon.
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
        delayed += count
        for vt in ("R", "L", "SL"):
            copy = os.path.join(folder, name.replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
    if delayed < 20:
        raise CheckError(f"only {delayed} register outputs found in the kit models, expected the kit's flops")
    physical = set()
    for lef in lefs:
        with open(lef) as view:
            physical.update(re.findall(r"^MACRO ((?:TAPCELL|FILLER|DECAP)\w*)", view.read(), flags=re.M))
    empty = os.path.join(folder, "physical.v")
    with open(empty, "w") as out:
        for name in sorted(physical):
            out.write(f"module {name};\nendmodule\n")
    files.append(empty)
    return files


def bench_verdict(log):
    """The bench's last line of its own is BENCH PASS and nothing failed; returns its figures."""
    with open(log) as out:
        lines = out.read().splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    failed = [line for line in lines if re.search(r"BENCH FAIL|^ERROR|%Error|Assertion failed", line)]
    if not own or own[-1].strip() != "BENCH PASS" or failed:
        reason = failed[0] if failed else (own[-1] if own else "no output")
        raise CheckError(f"the bench failed on the netlist ({reason}), log {log}")
    return {m.group(1): float(m.group(2)) for m in map(FIGURE_LINE.match, lines) if m}


def simulate(args, binary, plusargs, log, saif=None, stop_ns=None):
    command = [binary] + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    if saif:
        command.append(f"+power_saif={saif}")
    if stop_ns is not None:
        command.append(f"+power_stop_ns={stop_ns}")
    status = run(command, log, args.timeout)
    if status != 0:
        raise CheckError(f"simulation exit {status}, log {log}")
    if saif and not os.path.isfile(saif):
        raise CheckError(f"the simulation wrote no activity file {saif}")


def window(early, late, result):
    """Activity between the ends of two dumps of the same run: late minus early, line by line."""
    with open(early) as first, open(late) as second, open(result, "w") as out:
        for number, (a, b) in enumerate(zip(first, second), 1):
            net_a, net_b = NET_LINE.match(a), NET_LINE.match(b)
            if net_a and net_b and net_a.group(2) == net_b.group(2):
                counts = [int(y) - int(x) for x, y in zip(net_a.groups()[2:], net_b.groups()[2:])]
                if min(counts) < 0:
                    raise CheckError(f"{late} line {number}: counts fall between the dumps")
                out.write("{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                    net_b.group(1), net_b.group(2), *counts))
                continue
            span_a, span_b = DURATION_LINE.match(a), DURATION_LINE.match(b)
            if span_a and span_b:
                span = int(span_b.group(1)) - int(span_a.group(1))
                if span <= 0:
                    raise CheckError(f"window of {span} time units between {early} and {late}")
                out.write(f"(DURATION {span})\n")
                continue
            if a != b or NET_LINE.match(b) or DURATION_LINE.match(b):
                raise CheckError(f"{late} line {number} does not match {early}: {b.strip()[:80]}")
            out.write(b)
        if first.readline() or second.readline():
            raise CheckError(f"{early} and {late} differ in length")


def power(args, saif, log):
    """Standard-cell power in watts (total less macros and pads) and the annotated pin share."""
    env = dict(os.environ, POWER_DB=args.db, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
               POWER_SDC=args.sdc, POWER_SPEF=args.spef or "", POWER_SAIF=saif, POWER_SCOPE=args.scope,
               FLOW_HOME=args.flow_home)
    command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", args.power_script]
    status = run(command, log, args.timeout, env)
    with open(log) as out:
        lines = out.read().splitlines()
    if status != 0:
        errors = [line for line in lines if line.startswith("ERROR") or "Error" in line]
        raise CheckError(f"power report exit {status} ({errors[0] if errors else 'no message'}), log {log}")
    groups = {m.group(1): float(m.group(2)) for m in map(POWER_LINE.match, lines) if m}
    annotated = [m for m in map(ANNOTATION_LINE.match, lines) if m]
    if set(groups) != {"Total", "Macro", "Pad", "Clock"} or len(annotated) != 1:
        raise CheckError(f"power report incomplete, log {log}")
    share = 100.0 * int(annotated[0].group(1)) / int(annotated[0].group(2))
    return groups["Total"] - groups["Macro"] - groups["Pad"], groups["Clock"], share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="packages, macro models and bench files")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--scope", required=True, help="the design under test in the activity file")
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--idle", default="+test=idle")
    parser.add_argument("--workload-from-ns", type=float)
    parser.add_argument("--workload-to-ns", type=float)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile-opt", default="-O1", help="C++ optimization of the simulation")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--power-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl"))
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.db, args.sdc, args.power_script] + args.lefs + args.libs + args.sources + \
                ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
        for tool in ("verilator", "openroad"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")

        # Bench on the netlist, with activity dumps
        shutil.rmtree(args.work, ignore_errors=True)
        os.makedirs(args.work)
        models = cell_models(args.kit_models, args.lefs, os.path.join(args.work, "cells"))
        harness = os.path.join(args.work, "power_window.sv")
        with open(harness, "w") as out:
            out.write(HARNESS.format(top=args.bench_top))
        binary = os.path.join(args.work, "obj", "power_window")
        command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                   "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.threads),
                   "--top-module", "power_window", "-Mdir", os.path.join(args.work, "obj"), "-o", "power_window",
                   "-MAKEFLAGS", f"OPT_FAST={args.compile_opt} OPT_SLOW={args.compile_opt} OPT_GLOBAL={args.compile_opt}"]
        for model in models:
            command += ["-v", model]
        command += [args.netlist] + args.sources + [harness]
        build_log = os.path.join(args.work, "build.log")
        if run(command, build_log, args.timeout) != 0 or not os.path.isfile(binary):
            raise CheckError(f"the bench did not build on the netlist, log {build_log}")

        # Workload: the whole run, or the window that the sign-off configuration names
        workload = args.workload.split()
        whole = os.path.join(args.work, "workload_run.saif")
        simulate(args, binary, workload, os.path.join(args.work, "workload.log"), saif=whole)
        bench_verdict(os.path.join(args.work, "workload.log"))
        workload_saif = whole
        if args.workload_to_ns is not None:
            start = os.path.join(args.work, "workload_start.saif")
            end = os.path.join(args.work, "workload_end.saif")
            simulate(args, binary, workload, os.path.join(args.work, "workload_start.log"), start, args.workload_from_ns or 0)
            simulate(args, binary, workload, os.path.join(args.work, "workload_end.log"), end, args.workload_to_ns)
            workload_saif = os.path.join(args.work, "workload.saif")
            window(start, end, workload_saif)

        # Idle: the quiet window that the idle run prints
        idle = args.idle.split()
        simulate(args, binary, idle, os.path.join(args.work, "idle.log"))
        figures = bench_verdict(os.path.join(args.work, "idle.log"))
        if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
            raise CheckError("the idle run printed no FIGURE idle_start_ns and idle_end_ns")
        start_ns, end_ns = figures["idle_start_ns"], figures["idle_end_ns"]
        if not 0 < start_ns < end_ns:
            raise CheckError(f"idle window {start_ns} to {end_ns} ns is empty")
        print(f"idle-power: idle window {start_ns:.0f} to {end_ns:.0f} ns")
        start = os.path.join(args.work, "idle_start.saif")
        end = os.path.join(args.work, "idle_end.saif")
        simulate(args, binary, idle, os.path.join(args.work, "idle_start.log"), start, start_ns)
        simulate(args, binary, idle, os.path.join(args.work, "idle_end.log"), end, end_ns)
        with open(os.path.join(args.work, "idle_end.log")) as out:
            again = [float(m.group(2)) for m in map(FIGURE_LINE.match, out) if m and m.group(1) == "idle_start_ns"]
        if again != [start_ns]:
            raise CheckError("the idle runs with activity dumps do not repeat the first one")
        idle_saif = os.path.join(args.work, "idle.saif")
        window(start, end, idle_saif)

        # Power of both at the same corner, parasitics and constraints
        results = {}
        for name, saif in (("workload", workload_saif), ("idle", idle_saif)):
            cells, clock, annotated = power(args, saif, os.path.join(args.work, f"power_{name}.log"))
            print(f"idle-power: {name}: {annotated:.1f}% of pins annotated, clock network {1e3 * clock:.4f} mW")
            if annotated < args.min_annotated_pct:
                raise CheckError(f"the {name} activity annotates {annotated:.1f}% of the pins, "
                                 f"under {args.min_annotated_pct}%")
            if cells <= 0:
                raise CheckError(f"{name} standard-cell power is {cells} W")
            results[name] = cells
    except (CheckError, OSError) as error:
        print(f"FAIL idle-power could not run: {error}")
        print("idle-power: FAIL")
        return 1

    share = 100.0 * results["idle"] / results["workload"]
    print(f"FIGURE workload_cell_power_mw {1e3 * results['workload']:.4f}")
    print(f"FIGURE idle_cell_power_mw {1e3 * results['idle']:.4f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} idle_power_pct {share:.2f} (limit {args.limit_pct:g})")
    print(f"idle-power: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
