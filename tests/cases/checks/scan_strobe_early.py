#!/usr/bin/env python3
# Scan shift runs that strobe scan_out in the period of the scan_en rise

import argparse
import os
import re
import shlex
import subprocess
import sys

RUNNER = "scripts/run_scan_shift.py"
CASES = "tests/cases/checks/make_scan_cases.py"

# One strobe after the drive at the same point, one at the rising edge that follows
OFFSETS = ["0", "5"]

ORDER_MESSAGE = re.compile(r"scan_shift: scan_out strobed (\d+\.\d+) ns after scan_en changed, "
                           r"less than one shift period")
VERDICT = re.compile(r"scan_shift: FAIL, (\d+) of (\d+) chains wrong, (\d+) strobes early, "
                     r"(\d+) outputs high after scan_en fell")


def step(message):
    print(f"scan_strobe_early: {message}", flush=True)


def run(command, log_path):
    step(shlex.join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n" + output)
    return returncode, output


def judge(offset, returncode, output):
    # Accept a run only when the order check alone failed it, once, at the offset asked for
    problems = []
    gaps = [float(match.group(1)) for match in ORDER_MESSAGE.finditer(output)]
    verdicts = [match.groups() for match in VERDICT.finditer(output)]
    if returncode == 0:
        problems.append("the run passed")
    elif returncode is None:
        problems.append("the run did not finish")
    if len(gaps) != 1:
        problems.append(f"{len(gaps)} order messages instead of 1")
    elif abs(gaps[0] - float(offset)) > 0.0005:
        problems.append(f"the strobe came {gaps[0]:.3f} ns after scan_en changed, not {float(offset):.3f} ns")
    if len(verdicts) != 1:
        problems.append("no verdict line from the bench")
    else:
        wrong, chains, early, high = verdicts[0]
        if wrong != "0":
            problems.append(f"{wrong} of {chains} chains wrong as well")
        if early != "1":
            problems.append(f"{early} strobes early instead of 1")
        if high != "0":
            problems.append(f"{high} outputs high after scan_en fell as well")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Show that the scan shift run fails a strobe in the period of the scan_en rise")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--netlist", help="stitched netlist; without it, the small netlist of the scan cases")
    parser.add_argument("--chains", help="chain file of the netlist")
    parser.add_argument("--out", default="build/checks/scan_strobe_early", help="work and log folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if bool(arguments.netlist) != bool(arguments.chains):
        step("FAIL, give both --netlist and --chains or neither")
        return 1

    # Write the small netlist when no layout is given
    netlist, chains = arguments.netlist, arguments.chains
    if not netlist:
        small = os.path.join(arguments.out, "small")
        returncode, output = run([sys.executable, CASES, "--out", small], os.path.join(arguments.out, "cases.log"))
        if returncode != 0:
            print(output)
            step("FAIL, the small netlist was not written")
            return 1
        netlist, chains = os.path.join(small, "small.v"), os.path.join(small, "small.chains")

    # Run each bad strobe and judge it
    failed = 0
    for offset in OFFSETS:
        folder = os.path.join(arguments.out, f"offset_{offset}")
        command = [sys.executable, RUNNER, "--simulator", arguments.simulator, "--netlist", netlist,
                   "--chains", chains, "--out", folder, "--plusarg", f"strobe_in_scan_en_period={offset}"]
        os.makedirs(folder, exist_ok=True)
        returncode, output = run(command, os.path.join(folder, "run.log"))
        for line in output.splitlines():
            if ORDER_MESSAGE.search(line) or VERDICT.search(line) or "did not finish" in line:
                print(f"  {line.strip()}")
        problems = judge(offset, returncode, output)
        if problems:
            failed += 1
            step(f"strobe {offset} ns after the rise: UNEXPECTED, {'; '.join(problems)}")
        else:
            step(f"strobe {offset} ns after the rise: failed on the strobe order, as it must")

    if failed:
        step(f"FAIL, {failed} of {len(OFFSETS)} runs not failed by the strobe order")
        return 1
    step(f"PASS, {len(OFFSETS)} runs failed by the strobe order alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
