#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from two power runs of the sign-off command."""

import argparse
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


class CheckError(Exception):
    pass


def signoff_power(args, name, out, overrides):
    """One power-only sign-off run into its own folder; returns its report."""
    command = ["signoff", "run", args.config, "--only", "power", "-j", str(args.threads),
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


def cell_power(report, name):
    """Standard-cell power in mW of one report: the total less macros and pads."""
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
    run = found.group(1)

    figures = content.get("figures", {})
    values = {}
    for figure in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = figures.get(figure, 0.0 if figure == "pad_power_mw" else None)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
            raise CheckError(f"the {name} report has no usable {figure} ({value!r})")
        values[figure] = float(value)
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0:
        raise CheckError(f"{name} standard-cell power is {cells:.4f} mW")
    return run, cells, values["macro_power_mw"], figures.get("workload_ns")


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


def self_test():
    """The judgement on made-up reports: one sane pair passes, and every broken one fails."""
    def report(run="test=workload", power=40.0, macros=10.0, status="pass", verdict="PARTIAL"):
        total = {"name": "total", "status": status, "text": f"{power} mW on the run {run}, mode func, corner TT"}
        return {"verdict": verdict, "checks": {"power": {"status": status, "items": [total]}},
                "figures": {"power_mw": power, "macro_power_mw": macros, "pad_power_mw": 0.0, "workload_ns": 1000.0}}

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
    if wrong:
        print(f"idle-power-selftest: wrong verdict on {', '.join(wrong)}")
    print(f"idle-power-selftest: {'FAIL' if wrong else 'PASS'}")
    return not wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/sra.toml")
    parser.add_argument("--build", default="build", help="the build folder that holds final/ and flow/synth/")
    parser.add_argument("--out", help="folder for both runs")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--reports", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="judge two report.json files of earlier runs instead")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    try:
        if args.reports:
            workload_report, idle_report = args.reports
        else:
            if not args.out:
                raise CheckError("no --out folder")
            if not shutil.which("signoff"):
                raise CheckError("signoff not found")
            os.makedirs(args.out, exist_ok=True)

            # Workload as the sign-off configuration sets it, then the idle run
            workload_report = signoff_power(args, "workload", os.path.join(args.out, "workload"), [])
            idle_report = signoff_power(args, "idle", os.path.join(args.out, "idle"), [f"power_run={args.idle_run}"])
        passed = judge(workload_report, idle_report, args.idle_run, args.limit_pct)
    except CheckError as error:
        print(f"FAIL idle-power could not run: {error}")
        print("idle-power: FAIL")
        return 1

    print(f"idle-power: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
