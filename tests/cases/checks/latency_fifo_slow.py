#!/usr/bin/env python3
# FIFO-pop latency run against a dispatcher that waits before each dispatch

import argparse
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from latency_slow import write_slow_copy

RUNNER = "scripts/run_latency_fifo.py"
BOUND_MESSAGE = "worst uncontended header latency"


def main():
    parser = argparse.ArgumentParser(description="Show that the FIFO-pop latency run fails on a slow dispatcher")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--out", default="build/latency_fifo/slow", help="folder for the slow copy and the logs")
    arguments = parser.parse_args()

    # Write the slow copy
    with open(arguments.design) as handle:
        design = json.load(handle)
    copy_folder = os.path.join(arguments.out, "copy")
    os.makedirs(arguments.out, exist_ok=True)
    if write_slow_copy(design["files"], copy_folder) is None:
        print("latency_fifo_slow: FAIL, no slow copy")
        return 1

    # Run the uncontended case on it, which must fail on the bound
    command = [sys.executable, RUNNER, "--simulator", arguments.simulator, "--design", arguments.design,
               "--rtl-folder", copy_folder, "--runs", "latency", "--out", arguments.out]
    print(f"latency_fifo_slow: {shlex.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        print(f"  {line}")
    bound = [line for line in lines if "FAIL" in line and BOUND_MESSAGE in line and "exceeds" in line]
    if result.returncode != 0 and bound:
        print("latency_fifo_slow: PASS, the run fails the slow copy on the bound")
        return 0
    if result.returncode == 0:
        print("latency_fifo_slow: FAIL, the run passed the slow copy")
    else:
        print(f"latency_fifo_slow: FAIL, the run failed (exit {result.returncode}) but not on the bound")
    for line in result.stderr.splitlines()[-5:]:
        print(f"  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
