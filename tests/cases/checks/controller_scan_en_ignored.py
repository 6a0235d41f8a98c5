#!/usr/bin/env python3
# Controller bench on a controller whose scan gate ignores scan_en

import argparse
import os
import re
import shlex
import subprocess
import sys

CONTROLLER = "rtl/clock_controller.v"
GATE_ENABLE = "assign scan_enable = test_mode & scan_en;"
BAD_ENABLE = "assign scan_enable = test_mode;"
LEAK = re.compile(r"FAIL: clk_scan edge at \d+ ps reached the clk_(in|core) output with scan_en low in test mode")


def step(message):
    print(f"controller_scan_en_ignored: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Show that the controller bench fails a scan gate that ignores scan_en")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--files", required=True, help="source files of the controller bench, as one string")
    parser.add_argument("--top", default="controller_tb", help="bench top")
    parser.add_argument("--out", default="build/checks/controller_scan_en_ignored", help="folder for the copy and the log")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Write the copy with scan_en left out of the scan gate enable
    files = arguments.files.split()
    if CONTROLLER not in files:
        step(f"FAIL, {CONTROLLER} is not among the bench files")
        return 1
    text = open(CONTROLLER).read()
    if text.count(GATE_ENABLE) != 1:
        step(f"FAIL, {CONTROLLER} no longer holds '{GATE_ENABLE}' once")
        return 1
    copy = os.path.join(arguments.out, "clock_controller.v")
    with open(copy, "w") as handle:
        handle.write(text.replace(GATE_ENABLE, BAD_ENABLE))
    step(f"wrote {copy} with '{BAD_ENABLE}'")

    # Run the bench on the copy
    command = shlex.split(arguments.simulator) + [copy if name == CONTROLLER else name for name in files]
    command += ["--top", arguments.top]
    log_path = os.path.join(arguments.out, "controller_sim.log")
    step(shlex.join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n" + output)
    leaks = [line.strip() for line in output.splitlines() if LEAK.search(line)]
    for line in leaks[:3]:
        print(f"  {line}")
    summary = [line.strip() for line in output.splitlines() if "scan gates:" in line or "controller_tb:" in line]
    for line in summary:
        print(f"  {line}")

    # Judge
    if returncode == 0 or any("controller_tb: PASS" in line for line in summary):
        step("FAIL, the bench passed the copy")
        return 1
    if returncode is None or not leaks:
        step(f"FAIL, the bench failed (exit {returncode}) but not on the scan gate, see {log_path}")
        return 1
    step(f"PASS, the bench failed the copy on the scan gate, {len(leaks)} clk_scan edges passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
