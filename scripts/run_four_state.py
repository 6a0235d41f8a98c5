#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "traffic"]
BENCH = "tb/four_state_tb.sv"
TOP = "four_state_tb"
TRAFFIC_CASE = "tests/cases/single_beamlet"


def design_files(design_path):
    if os.path.exists(design_path):
        with open(design_path) as handle:
            return json.load(handle)["files"]
    return sorted(glob.glob("rtl/*.v"))


def traffic_plusargs(case):
    # Count the headers that the case expects on the east port
    with open(case + ".tiles") as handle:
        tiles = sum(1 for line in handle if line.startswith("01"))
    return [f"+beats={case}.beats", f"+tiles={tiles}"]


def main():
    parser = argparse.ArgumentParser(description="Reset the block in each mode in four states and look for unknowns")
    parser.add_argument("--simulator", required=True, help="four-state simulator command line")
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out", default="build/checks/four_state", help="log folder")
    parser.add_argument("--modes", default=",".join(MODES), help="comma-separated modes")
    arguments = parser.parse_args()

    # Collect the sources
    files = design_files(arguments.design)
    for entry in arguments.replace:
        original, copy = entry.split("=", 1)
        if original not in files:
            print(f"four_state: {original} is not a design file")
            print("four_state: FAIL")
            return 1
        files = [copy if name == original else name for name in files]
        print(f"four_state: {original} replaced by {copy}")
    models = sorted(glob.glob("tb/models/*.v"))
    command = shlex.split(arguments.simulator) + [BENCH] + files
    for model in models:
        command += ["-v", model]
    command += ["--top", TOP]
    print(f"four_state: {len(files)} design files, {len(models)} models")

    # Run each mode from power-up
    # The traffic run takes a stream through the block in functional mode, so that the
    # unknown contents of the RAMs are read as well.
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    modes = arguments.modes.split(",")
    for mode in modes:
        log_path = os.path.join(arguments.out, f"{mode}.log")
        run = command + [f"+mode={mode}"]
        if mode == "traffic":
            run += traffic_plusargs(TRAFFIC_CASE)
        started = time.time()
        try:
            result = subprocess.run(run, capture_output=True, text=True, timeout=900)
            output = result.stdout + result.stderr
            returncode = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = str(error)
            returncode = None
        with open(log_path, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in run) + "\n" + output)
        lines = [line[line.index("four_state:"):] for line in output.splitlines() if "four_state:" in line]
        passed = returncode == 0 and f"four_state: PASS, mode {mode}" in lines
        findings = [line for line in lines if "unknown at" in line or " instance found" in line or "expected" in line]
        for line in findings[:8]:
            print(f"  {line}")
        if len(findings) > 8:
            print(f"  four_state: {len(findings) - 8} more in the log")
        for line in lines:
            if "signals unknown" in line or "tiles delivered" in line:
                print(f"  {line}")
        if not lines:
            for line in output.splitlines()[-5:]:
                print(f"  {line}")
        verdict = "pass" if passed else "FAIL"
        print(f"four_state: {mode:<8} {verdict} in {time.time() - started:.1f} s, log {log_path}")
        if not passed:
            failed.append(mode)

    # Report
    print(f"{len(modes) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print(f"four_state: FAIL in {', '.join(failed)}")
        return 1
    print("four_state: PASS, no control output unknown after reset in any mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
