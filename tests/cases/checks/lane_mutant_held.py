#!/usr/bin/env python3
# Lane bench against a chunk queue that does not hold chunks behind their header

import argparse
import os
import shlex
import subprocess
import sys
import time

BENCH = "tb/unit/lane_tb.sv"
TOP = "lane_tb"
PACKER = "rtl/lane_packer.v"
LANE_FILES = [
    "rtl/lane_fetch.v",
    "rtl/lane_pixel.v",
    "rtl/lane_context.v",
    "rtl/lane_statistics.v",
    "rtl/lane_error.v",
    "rtl/lane_update.v",
    "rtl/lane_halving.v",
    "rtl/lane_coder.v",
    PACKER,
    "rtl/lane.v",
    "rtl/ram_1r1w_128x64.v",
]
MODELS = ["tb/models/fakeregfile_128x64.v"]
HOLD = "wire push_held = header_valid & ~header_taken &"
MUTATED = "wire push_held = header_valid & header_taken &"
EARLY_CHUNK = "offered before its header was taken"


def write_mutant(folder):
    with open(PACKER) as handle:
        text = handle.read()
    if text.count(HOLD) != 1:
        print(f"lane_mutant_held: expected one line with '{HOLD}' in {PACKER}, found {text.count(HOLD)}")
        return None
    path = os.path.join(folder, "lane_packer.v")
    with open(path, "w") as handle:
        handle.write(text.replace(HOLD, MUTATED))
    print(f"lane_mutant_held: wrote {path} with ~header_taken inverted in push_held")
    return path


def run_bench(simulator, packer, log_path):
    files = [packer if name == PACKER else name for name in LANE_FILES]
    command = shlex.split(simulator) + [BENCH] + files
    for model in MODELS:
        command += ["-v", model]
    command += ["--top", TOP]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = returncode == 0 and bool(lines) and lines[-1].startswith("PASS:")
    errors = [line for line in lines if line.startswith("ERROR")]
    return passed, errors, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Show that the lane bench fails when chunks are not held behind their header")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--out", default="build/checks/mutant12", help="folder for the mutated copy and the logs")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    mutant = write_mutant(arguments.out)
    if mutant is None:
        print("lane_mutant_held: FAIL")
        return 1

    # Run the bench on the RTL, which must pass
    log_path = os.path.join(arguments.out, "rtl.log")
    real_passed, errors, lines, seconds = run_bench(arguments.simulator, PACKER, log_path)
    print(f"lane_mutant_held: RTL     {'pass' if real_passed else 'FAIL'} in {seconds:.1f} s, log {log_path}")
    if not real_passed:
        for line in (errors or lines)[-5:]:
            print(f"  {line}")

    # Run the bench on the mutated copy, which must fail on a chunk offered early
    log_path = os.path.join(arguments.out, "mutant.log")
    mutant_passed, errors, lines, seconds = run_bench(arguments.simulator, mutant, log_path)
    caught = not mutant_passed and any(EARLY_CHUNK in line for line in errors)
    print(f"lane_mutant_held: mutant {'failed' if not mutant_passed else 'passed'} in {seconds:.1f} s, log {log_path}")
    for line in (errors or lines)[:3]:
        print(f"  {line}")
    if not mutant_passed and not caught:
        print(f"lane_mutant_held: the mutant failed, but no error says '{EARLY_CHUNK}'")

    if real_passed and caught:
        print("lane_mutant_held: PASS, the bench passes the RTL and catches the mutant")
        return 0
    print("lane_mutant_held: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
