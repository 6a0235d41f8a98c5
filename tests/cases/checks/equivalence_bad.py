#!/usr/bin/env python3
# Equivalence on layout netlists with one AND2 turned into an OR2

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

INSTANCE = re.compile(r"^ (AND2x2_ASAP7_75t_R) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^ (?:SDF|DFF)\w* (\S+)\s+\((.*?)\);", re.M | re.S)


def first_and2(text):
    match = INSTANCE.search(text)
    return match


def and2_before_register(text):
    """The first AND2 whose output is the D input of a flop."""
    register_data = set()
    for match in REGISTER.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        if "D" in pins:
            register_data.add(pins["D"].strip())
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y", "").strip() in register_data:
            return match
    return None


def mutate(text, match):
    start = match.start(1)
    return text[:start] + match.group(1).replace("AND2x2", "OR2x2") + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Runs the equivalence check on two netlists that differ from the "
                                                 "layout netlist in one gate, and passes only if the check fails both.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--prover", required=True, help="equivalence command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=600)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    cases = [
        ("first_and2", first_and2(text), re.compile(r"^equivalence: FAIL"),
         "the first AND2 of the netlist, which the check must fail"),
        ("and2_before_register", and2_before_register(text), re.compile(r"exit 1 \(not equivalent\)"),
         "the first AND2 before a flop's D input, which the check must find not equivalent"),
    ]
    failed = []
    for name, match, expected, what in cases:
        if match is None:
            print(f"equivalence_bad: {name}: no such AND2 in {arguments.netlist}")
            failed.append(name)
            continue
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "erinite.v")
        with open(netlist, "w") as handle:
            handle.write(mutate(text, match))
        print(f"equivalence_bad: {name}: {match.group(2)} turned into an OR2, {what}")
        started = time.time()
        command = shlex.split(arguments.prover) + ["--netlist", netlist, "--synthesis", arguments.synthesis,
                                                  "--out", os.path.join(folder, "run"), "--threads", "4",
                                                  "--budget", str(arguments.budget)]
        result = subprocess.run(command, capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(log)
        verdicts = [line.strip() for line in log.splitlines() if line.startswith("equivalence: exit")]
        verdict = verdicts[-1] if verdicts else "no verdict line"
        print(f"equivalence_bad: {name}: {verdict}, {time.time() - started:.0f} s in all, log {folder}/run.log")
        if result.returncode == 0 or not any(expected.search(line) for line in log.splitlines()):
            print(f"equivalence_bad: {name}: the check did not fail as it must")
            failed.append(name)
        else:
            print(f"equivalence_bad: {name}: the check failed, as it must")
    if failed:
        print(f"equivalence_bad: FAIL in {', '.join(failed)}")
        return 1
    print("equivalence_bad: PASS, the check failed both changed netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
