#!/usr/bin/env python3
# Registers whose next state changed, from eqcheck's diagnosis

import argparse
import json
import os
import subprocess
import sys


def step(message):
    print(f"changed registers: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Lists the registers of a frozen netlist whose next state differs "
                                                 "from a changed RTL's.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--synthesis", required=True, help="synthesis run folder of the changed RTL")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--list", required=True, help="file to write, one register a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=240)
    args = parser.parse_args()

    # Compare the changed RTL's reference with the frozen netlist
    # The search for a full relation runs out of budget on a netlist that differs, and eqcheck then
    # reports the compare points that differ under the registers it paired. That list is taken here.
    # It is not a proof that nothing else changed: the ECO netlist's own proof against the changed
    # RTL is what shows that the list was complete.
    step(f"comparing {args.frozen} with the reference of {args.synthesis}")
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "run_equivalence.py"),
                             "--netlist", args.frozen, "--synthesis", args.synthesis, "--out", args.out,
                             "--threads", str(args.threads), "--budget", str(args.budget)],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"  {line}")
    report_path = os.path.join(args.out, "report.json")
    if not os.path.exists(report_path):
        step(f"FAIL, eqcheck wrote no report in {args.out}")
        return 1
    report = json.load(open(report_path))
    step(f"eqcheck verdict {report.get('verdict')} (exit {report.get('exit_code')})")
    if report.get("exit_code") == 0:
        step("FAIL, the frozen netlist is equal to the changed RTL, so there is nothing to change")
        return 1
    if report.get("exit_code") not in (1, 2):
        step("FAIL, eqcheck refused the job or could not run")
        return 1

    # Take the registers at the differing points
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    registers = []
    for point in failing:
        candidate = point.get("candidate", "")
        name, _, pin = candidate.rpartition(":")
        if pin != "data" or not name:
            step(f"FAIL, differing point {candidate} is not a register's data")
            return 1
        registers.append(name)
    if not registers:
        step("FAIL, the report names no differing register")
        return 1
    if diagnosis.get("undecided"):
        step(f"FAIL, {diagnosis['undecided']} points stayed undecided")
        return 1
    with open(args.list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in registers))
    for point in failing:
        step(f"{point['candidate'].rpartition(':')[0]} differs (reference point {point['golden']})")
    step(f"{len(registers)} registers written to {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
