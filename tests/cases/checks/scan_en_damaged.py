#!/usr/bin/env python3
# scan_en timing check on damaged cases

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CONSTRAINTS = "constraints"

# Each case damages the shift constraints or the session and names the line of the check that must
# fail. The copies of the SDC are written beside the other constraint files that shift.sdc sources.
CASES = [
    {
        "name": "input_delay_late",
        "what": "the scan_en input delay -max raised to 11000 ps, past the clk_scan period",
        "line": re.compile(r"^set_input_delay \{\*\}\$scan_arrival -max 5000 \$shifted_inputs$"),
        "add": "set_input_delay {*}$scan_arrival -max 11000 [get_ports scan_en]",
        "weak_driver": False,
        "expect": re.compile(r"^scan_en: slow +scan-enable inputs .* FAIL: .*negative setup slack"),
    },
    {
        "name": "case_analysis",
        "what": "scan_en held at 1 by case analysis, as in the old shift constraints",
        "line": re.compile(r"^set_case_analysis 1 \[get_ports test_mode\]$"),
        "add": "set_case_analysis 1 [get_ports scan_en]",
        "weak_driver": False,
        "expect": re.compile(r"^scan_en: (slow|fast) +scan-enable inputs .* FAIL: .*untimed"),
    },
    {
        "name": "weak_driver",
        "what": "the scan_en tree cell with the most loads sized down to the weakest cell of its sense",
        "line": None,
        "add": None,
        "weak_driver": True,
        "expect": re.compile(r"^scan_en: slow +tree slew .* FAIL: \d+ pins above 320 ps"),
    },
]


def write_constraints(folder, case):
    """Copy the constraints and add one line to shift.sdc behind the line that the case names."""
    os.makedirs(folder, exist_ok=True)
    for path in glob.glob(os.path.join(CONSTRAINTS, "*.sdc")):
        shutil.copy(path, folder)
    with open(os.path.join(CONSTRAINTS, "shift.sdc")) as handle:
        lines = handle.read().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if case["line"].search(line.rstrip("\n"))]
    if len(hits) != 1:
        raise ValueError(f"{len(hits)} lines of shift.sdc match {case['line'].pattern}, not one")
    lines.insert(hits[0] + 1, case["add"] + "\n")
    with open(os.path.join(folder, "shift.sdc"), "w") as handle:
        handle.write("".join(lines))
    return f"added after line {hits[0] + 1}: {case['add']}"


def main():
    parser = argparse.ArgumentParser(description="Runs the scan_en timing check on damaged shift constraints and on "
                                                 "a weakened first driver, and passes only if each fails where "
                                                 "expected")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", default="2")
    arguments = parser.parse_args()

    failed = []
    for case in CASES:
        # Damage the constraints or the session
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        command = [sys.executable, "scripts/check_scan_en.py", "--pnr", arguments.pnr, "--layout", arguments.layout,
                   "--threads", arguments.threads, "--jobs", arguments.jobs, "--out", os.path.join(folder, "check")]
        print(f"scan_en_damaged: {case['name']}: {case['what']}")
        if case["line"] is not None:
            sdc_folder = os.path.join(folder, "sdc")
            try:
                note = write_constraints(sdc_folder, case)
            except (OSError, ValueError) as error:
                print(f"scan_en_damaged: {case['name']}: no damaged copy: {error}")
                failed.append(case["name"])
                continue
            print(f"scan_en_damaged: {case['name']}: shift.sdc {note}")
            command += ["--sdc-dir", sdc_folder]
        if case["weak_driver"]:
            command.append("--weak-driver")

        # Run the check on the damaged case
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failures = [line for line in lines if "FAIL" in line and re.match(r"^scan_en: (slow|fast) ", line)]
        for line in failures:
            print(f"    {line[:400]}")
        expected = [line for line in failures if case["expect"].search(line)]
        if result.returncode != 1 or "scan_en: FAIL" not in lines:
            print(f"scan_en_damaged: {case['name']}: the check ended with {result.returncode} and no FAIL verdict, "
                  f"see {folder}/check.log")
            failed.append(case["name"])
        elif not expected:
            print(f"scan_en_damaged: {case['name']}: the check failed, but not where expected")
            failed.append(case["name"])
        else:
            print(f"scan_en_damaged: {case['name']}: the check failed where expected, as it must")

    print(f"{len(CASES) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print(f"scan_en_damaged: FAIL in {', '.join(failed)}")
        return 1
    print("scan_en_damaged: PASS, the check failed every damaged case")
    return 0


if __name__ == "__main__":
    sys.exit(main())
