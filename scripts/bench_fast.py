#!/usr/bin/env python3
# ==========================================================================
# bench_fast.py  Fast grade workload at its core period
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LIMITS = REPOSITORY / "signoff" / "frc_fast.limits.toml"
BUILD = REPOSITORY / "build" / "bench_fast"
BENCH_LOG = REPOSITORY / "build" / "bench_sim" / "rtl"

FIFO_WORDS = 256
PERIOD_TOLERANCE_NS = 0.0005

# The locked workload case lists its hsync period for 7.50 and 7.22 ns
# only, and the bench compares the 7.22 ns value with its own at every
# period under 7.4 ns, so the run reads workload_fast, the same case with
# the value at 6.734 ns. No bench error is accepted.
WORKLOAD = "+test=workload +case=workload_fast"
RUN_NAME = "test=workload,case=workload_fast"

STAMP = re.compile(r"^\[(\d+(?:\.\d+)?) ns\]")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL \((\d+) errors(, run stopped)?\))$")


class CannotRun(Exception):
    pass


class Rejected(Exception):
    pass


# --------------------------------------------------------------------------
# Bounds
# --------------------------------------------------------------------------

def fast_limits():
    try:
        limits = tomllib.loads(LIMITS.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {LIMITS}: {error}")
    period = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
              if clock.get("name") == ["core_clk"] and "func" in clock.get("modes", [])]
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    pixels = goals.get("bench_output_pixels_per_cycle", {}).get("min")
    dropped = goals.get("bench_capture_dropped_samples", {}).get("max")
    if len(period) != 1 or pixels is None or dropped is None:
        raise CannotRun(f"{LIMITS} gives no single core_clk period or no throughput goals")
    return period[0], pixels, dropped


# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

def run_workload(period_ns):
    BUILD.mkdir(parents=True, exist_ok=True)
    design = json.loads((REPOSITORY / "design.json").read_text())
    design["clocks"][0]["period_ns"] = period_ns
    design["clocks"][0]["target_ns"] = period_ns
    design["bench"]["plusargs"] = [WORKLOAD]
    design_file = BUILD / "design.json"
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    command = ["scripts/bench_sim.sh", "rtl"]
    environment = {**os.environ, "DESIGN": str(design_file), "BENCH_SIM_JOBS": "1"}
    start = time.monotonic()
    result = subprocess.run(command, cwd=REPOSITORY, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    wall = time.monotonic() - start
    (BUILD / "bench_sim.out").write_text(result.stdout)
    if result.returncode not in (0, 1):
        raise CannotRun(f"the bench runs ended with status {result.returncode} (see {BUILD / 'bench_sim.out'})")

    log = BUILD / "workload.log"
    try:
        shutil.copy(BENCH_LOG / f"{RUN_NAME}.log", log)
        status = (BENCH_LOG / f"{RUN_NAME}.status").read_text().strip()
    except OSError as error:
        raise CannotRun(f"the workload left no log or status: {error}")
    return log, status, wall


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------

def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    figures = {}
    errors = []
    alarms = []
    verdicts = []
    last_ns = None
    for line in lines:
        stamp = STAMP.match(line)
        if stamp:
            last_ns = float(stamp.group(1))
            if line[stamp.end():].startswith(" ERROR: "):
                errors.append(line[stamp.end() + len(" ERROR: "):])
        if line.startswith("BENCH"):
            verdict = VERDICT.match(line)
            if not verdict:
                raise CannotRun(f"cannot read the verdict line: {line}")
            verdicts.append(verdict)
        figure = FIGURE.match(line)
        if figure:
            if figure.group(1) in figures:
                raise CannotRun(f"figure {figure.group(1)} is given twice")
            figures[figure.group(1)] = figure.group(2)
        elif line.startswith("FIGURE"):
            raise CannotRun(f"cannot read the figure line: {line}")
        if "Assertion failed" in line or "%Error" in line:
            alarms.append(line)
    if len(verdicts) != 1:
        raise CannotRun(f"{path} holds {len(verdicts)} verdict lines, not one")
    return figures, errors, alarms, verdicts[0], last_ns


def number(figures, name, kind):
    if name not in figures:
        raise CannotRun(f"the log gives no figure {name}")
    try:
        return kind(figures[name])
    except ValueError:
        raise CannotRun(f"figure {name} is not a number: {figures[name]}")


def judge(path, status, period_ns, pixels_min, dropped_max):
    figures, errors, alarms, verdict, last_ns = read_log(path)
    if status == "1":
        raise Rejected("the simulator ended with status 1")
    if status != "0":
        raise CannotRun(f"the simulator ended with status {status}")

    cycles = number(figures, "cycles", int)
    pixels = number(figures, "output_pixels_per_cycle", float)
    dropped = number(figures, "capture_dropped_samples", int)
    backlog = number(figures, "workload_backlog_words", int)
    if last_ns is None or cycles <= 0:
        raise CannotRun("the log gives no time or no cycles")

    # The bench takes its period from the plusarg, so the clock that it
    # really ran is measured from the cycles and the time of its last line
    clock_ns = last_ns / cycles
    unexpected = list(errors)
    counted = 0 if verdict.group(1) == "PASS" else int(verdict.group(2))
    rows = [
        ("core_clk period", f"{clock_ns:.5f} ns", f"{period_ns} ns",
         abs(clock_ns - period_ns) <= PERIOD_TOLERANCE_NS),
        ("output pixels per cycle", f"{pixels:.6f}", f">= {pixels_min}", pixels >= pixels_min),
        ("capture dropped samples", str(dropped), f"<= {dropped_max}", dropped <= dropped_max),
        ("FIFO backlog", f"{backlog} words", f"<= {FIFO_WORDS} words", backlog <= FIFO_WORDS),
        ("bench errors", f"{len(errors)}", "0",
         not unexpected and not alarms and counted == len(errors) and verdict.group(3) is None),
    ]

    print(f"{'Check':<24}  {'Value':<22}  {'Bound':<14}  Verdict")
    for name, value, bound, passed in rows:
        print(f"{name:<24}  {value:<22}  {bound:<14}  {'pass' if passed else 'FAIL'}")
    for line in unexpected + alarms:
        print(f"  {line}")
    failed = [name for name, _, _, passed in rows if not passed]
    for name in failed:
        print(f"FAIL {name}")
    if failed:
        raise Rejected(", ".join(failed))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge the fast grade's workload")
    parser.add_argument("--log", help="judge this workload log instead of running the bench")
    arguments = parser.parse_args()
    try:
        period_ns, pixels_min, dropped_max = fast_limits()
        if arguments.log:
            log, status, wall = arguments.log, "0", None
        else:
            log, status, wall = run_workload(period_ns)
        print(f"bench_fast: workload at core_clk {period_ns} ns, log {log}"
              + (f", {wall:.1f} s wall" if wall is not None else ""))
        judge(log, status, period_ns, pixels_min, dropped_max)
    except CannotRun as error:
        print(f"bench_fast: could not run: {error}", file=sys.stderr)
        return 2
    except Rejected as error:
        print(f"bench_fast: rejected: {error}")
        return 1
    print("bench_fast: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
