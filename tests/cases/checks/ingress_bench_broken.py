#!/usr/bin/env python3
# Ingress bench against a limit clamp that stores a low value as 32

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOP = "ingress_tiles_tb"
PASS_LINE = "PASS ingress_tiles_tb"
CONFIG = "rtl/config_registers.v"
CLAMP = "assign limit_clamped = limit_low ? 6'd16 :"
BROKEN = "assign limit_clamped = limit_low ? 6'd32 :"
LIMIT_ERROR = re.compile(r"^ERROR \d+: slot \d+ record: .* limit 32 reset \d+, expected .* limit 16 reset \d+$")


def step(message):
    print(f"ingress_bench_broken: {message}", flush=True)


def write_copy(files, folder):
    text = open(CONFIG).read()
    if text.count(CLAMP) != 1:
        step(f"expected one line with '{CLAMP}' in {CONFIG}, found {text.count(CLAMP)}")
        return None

    # Copy the RTL, the register file with the release 1.0 rule for a low limit
    copies = []
    for name in files:
        if not name.startswith("rtl/"):
            copies.append(name)
            continue
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if name == CONFIG:
            with open(path, "w") as handle:
                handle.write(text.replace(CLAMP, BROKEN))
        else:
            shutil.copyfile(name, path)
        copies.append(path)
    step(f"wrote {len(copies) - 1} RTL files to {folder}, {CONFIG} storing a limit below 16 as 32")
    return copies


def run_bench(simulator, files, models, log_path):
    command = shlex.split(simulator) + files
    for model in models:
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
        log.write(shlex.join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = returncode == 0 and not errors and bool(lines) and lines[-1] == PASS_LINE
    return passed, errors, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Show that the ingress bench fails a clamp that stores a low limit as 32")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--files", required=True, help="bench and RTL files, as one string")
    parser.add_argument("--models", default="", help="cell and macro models, as one string")
    parser.add_argument("--out", default="build/checks/ingress_bench_broken", help="folder for the copy and the logs")
    arguments = parser.parse_args()

    files = arguments.files.split()
    models = arguments.models.split()
    if CONFIG not in files:
        step(f"FAIL, {CONFIG} is not among the bench files")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    copies = write_copy(files, os.path.join(arguments.out, "broken"))
    if copies is None:
        step("FAIL")
        return 1

    # Run the bench on the RTL, which must pass
    log_path = os.path.join(arguments.out, "rtl.log")
    step("running the bench on the RTL")
    real_passed, errors, lines, seconds = run_bench(arguments.simulator, files, models, log_path)
    step(f"RTL  {'pass' if real_passed else 'FAIL'} in {seconds:.1f} s, log {log_path}")
    if not real_passed:
        for line in (errors or lines)[-5:]:
            print(f"  {line}")

    # Run it on the copy, which must fail on a tile record's limit
    log_path = os.path.join(arguments.out, "broken.log")
    step("running the bench on the broken copy")
    broken_passed, errors, lines, seconds = run_bench(arguments.simulator, copies, models, log_path)
    caught = [line for line in errors if LIMIT_ERROR.match(line)]
    step(f"copy {'failed' if not broken_passed else 'passed'} in {seconds:.1f} s, "
         f"{len(errors)} error lines, {len(caught)} on the limit, log {log_path}")
    for line in (caught or errors or lines[-3:])[:3]:
        print(f"  {line}")
    if not broken_passed and not caught:
        step("the copy failed, but no error line gives a record with limit 32 where 16 was expected")

    if real_passed and not broken_passed and caught:
        step("PASS, the bench passes the RTL and catches the broken clamp")
        return 0
    step("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
