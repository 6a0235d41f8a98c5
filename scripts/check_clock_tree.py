#!/usr/bin/env python3
# Clock tree check in every mode

import argparse
import os
import shlex
import subprocess
import sys
import time

MODES = ["func", "shift", "capture"]
SCRIPT = "scripts/check_clock_tree.tcl"


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion of each clock domain in every mode")
    parser.add_argument("--pnr", required=True, help="place-and-route shell command line")
    parser.add_argument("--build", default="build/erinite", help="layout build folder")
    parser.add_argument("--stage", default="cts", help="stage whose database is measured")
    parser.add_argument("--spef", default="", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--out", default="build/checks/clock_tree", help="log folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Measure each mode in its own session
    # A session holds one set of constraints, so each mode reads the database again.
    database = os.path.join(arguments.build, arguments.stage, "erinite.odb")
    print(f"clock_tree: measuring {database}")
    failed = []
    for mode in MODES:
        log_path = os.path.join(arguments.out, f"{mode}.log")
        environment = dict(os.environ, LAYOUT_BUILD=arguments.build, CLOCK_TREE_STAGE=arguments.stage,
                           CLOCK_TREE_MODE=mode, CLOCK_TREE_SPEF=arguments.spef)
        started = time.time()
        try:
            result = subprocess.run(shlex.split(arguments.pnr) + [SCRIPT], env=environment, capture_output=True,
                                    text=True, timeout=1800)
            output = result.stdout + result.stderr
            returncode = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = str(error)
            returncode = None
        with open(log_path, "w") as log:
            log.write(output)
        lines = [line for line in output.splitlines() if line.startswith("Clock tree:")]
        for line in lines[1:]:
            print(f"  {line}")
        passed = returncode == 0 and f"Clock tree: PASS in {mode}" in lines
        if not passed and not any("FAIL" in line for line in lines):
            for line in output.splitlines()[-3:]:
                print(f"  {line[:300]}")
        print(f"clock_tree: {mode:<8} {'pass' if passed else 'FAIL'} in {time.time() - started:.0f} s, log {log_path}")
        if not passed:
            failed.append(mode)

    # Report
    print(f"{len(MODES) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print(f"clock_tree: FAIL in {', '.join(failed)}")
        return 1
    print("clock_tree: PASS, skew and insertion within limits in every mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
