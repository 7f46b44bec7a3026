#!/usr/bin/env python3
# Four-state reset check: the RTL from all-X state through reset in Icarus
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/fhtx_reset_x_tb.sv"
BENCH_TOP = "fhtx_reset_x_tb"
RUN_SECONDS = 600

# Icarus reports an RTL assertion as an ERROR line followed by its time in ps
ASSERTION = re.compile(r"^ERROR: (.*)$")
ASSERTION_TIME = re.compile(r"^\s+Time: (\d+)\s")
CHECK_START = re.compile(r"^RESET-X (?:clk|hclk) outputs checked from (\d+) ps")


class CheckError(Exception):
    pass


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    by_name = {}
    for path in replacements:
        if not os.path.isfile(path):
            raise CheckError(f"replacement {path} not found")
        by_name[os.path.basename(path)] = os.path.abspath(path)
    unused = set(by_name) - {os.path.basename(f) for f in files}
    if unused:
        raise CheckError("replacement matches no design file: " + ", ".join(sorted(unused)))
    sources = [by_name.get(os.path.basename(f), os.path.join(ROOT, f)) for f in files]
    models = sorted(os.path.join(ROOT, "sim", f) for f in os.listdir(os.path.join(ROOT, "sim"))
                    if f.endswith(".v"))
    return sources + models


def run(command, log, seconds):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=seconds, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s (log {log})")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the RTL")
    parser.add_argument("replacements", nargs="*",
                        help="RTL files that replace the design file of the same name")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sims", "reset_x"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    os.makedirs(args.out, exist_ok=True)
    sources = design_files(args.replacements)
    for path in args.replacements:
        print(f"replaced: {os.path.basename(path)} by {path}")

    # Build and run
    started = time.time()
    binary = os.path.join(args.out, "reset_x.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    if run(["iverilog", "-g2012", "-o", binary, "-s", BENCH_TOP, os.path.join(ROOT, BENCH)] + sources,
           compile_log, RUN_SECONDS) != 0:
        raise CheckError(f"iverilog failed (log {compile_log})")
    run_log = os.path.join(args.out, "run.log")
    status = run(["vvp", "-n", binary], run_log, RUN_SECONDS)
    if status != 0:
        raise CheckError(f"vvp exited with {status} (log {run_log})")
    seconds = time.time() - started

    # Bench lines, and RTL assertions from the start of the check on
    with open(run_log, errors="replace") as log:
        lines = log.read().splitlines()
    starts = [int(m.group(1)) for m in map(CHECK_START.match, lines) if m]
    if len(starts) != 2:
        raise CheckError(f"the bench did not start both checks (log {run_log})")
    check_start = min(starts)
    late_assertions = []
    early_assertions = 0
    for index, line in enumerate(lines):
        match = ASSERTION.match(line)
        if not match:
            continue
        when = ASSERTION_TIME.match(lines[index + 1]) if index + 1 < len(lines) else None
        if when is None:
            raise CheckError(f"assertion without a time in {run_log}: {line}")
        if int(when.group(1)) >= check_start:
            late_assertions.append(f"{when.group(1)} ps: {match.group(1)}")
        else:
            early_assertions += 1

    for line in lines:
        if line.startswith("RESET-X"):
            print(line)
    print(f"{early_assertions} RTL assertion messages before the check started (X state before reset, not counted)")
    for message in late_assertions[:20]:
        print(f"RTL assertion after the check started: {message}")

    passed = "RESET-X PASS" in lines
    failed = any(line.startswith("RESET-X FAIL") for line in lines)
    if passed == failed:
        raise CheckError(f"the bench gave no verdict (log {run_log})")
    summary = f"in {seconds:.1f} s, log {os.path.relpath(run_log, ROOT)}"
    if failed or late_assertions:
        reasons = []
        if failed:
            reasons.append("unknown control outputs or failed reads after reset")
        if late_assertions:
            reasons.append(f"{len(late_assertions)} RTL assertions after reset")
        print(f"FAIL: {' and '.join(reasons)} ({summary})")
        raise SystemExit(1)
    print(f"PASS: control outputs known at every checked clk and hclk edge, register reads as reset ({summary})")
    raise SystemExit(0)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: the check could not run: {error}")
        raise SystemExit(2)
    except Exception as error:
        print(f"FAIL: the check crashed: {error!r}")
        raise SystemExit(2)
