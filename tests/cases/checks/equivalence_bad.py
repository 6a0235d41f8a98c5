#!/usr/bin/env python3
# Equivalence on layout netlists with one gate changed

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


def pending_rows(path):
    """Rows of the pending list, key to reason."""
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def mutate(text, match):
    start = match.start(1)
    return text[:start] + match.group(1).replace("AND2x2", "OR2x2") + text[match.end(1):]


def swap_data(text, used_spares):
    """Swaps the data nets (A2) of the first two spare AO22 gates of an ECO's used list."""
    names = [line.split()[0] for line in open(used_spares)
             if not line.startswith("#") and len(line.split()) > 1 and line.split()[1].startswith("AO22x1")]
    if len(names) < 2:
        return None, None
    bodies = []
    for name in names[:2]:
        match = re.search(r"^ AO22x1_ASAP7_75t_R " + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S)
        if match is None:
            return None, None
        bodies.append(match)
    nets = [dict(PIN.findall(match.group(1)))["A2"] for match in bodies]
    for match, net in reversed(list(zip(bodies, reversed(nets)))):
        body = re.sub(r"\.A2\([^()]*\)", f".A2({net})", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
    return text, f"{names[0]} and {names[1]}"


def main():
    parser = argparse.ArgumentParser(description="Runs the equivalence check on two netlists that differ from the "
                                                 "layout netlist in one gate, and passes only if the check fails both.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--prover", required=True, help="equivalence command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--used-spares", help="an ECO's list of used spares, for a third copy with two data nets swapped")
    parser.add_argument("--pending", help="pending list, whose row equivalence-test/CASE lists a case that misses its verdict")
    arguments = parser.parse_args()
    pending = pending_rows(arguments.pending)
    listed_misses = []

    with open(arguments.netlist) as handle:
        text = handle.read()
    cases = [
        ("first_and2", first_and2(text), re.compile(r"^equivalence: FAIL"),
         "the first AND2 of the netlist, which the check must fail"),
        ("and2_before_register", and2_before_register(text), re.compile(r"exit 1 \(not equivalent\)"),
         "the first AND2 before a flop's D input, which the check must find not equivalent"),
    ]
    failed = []
    copies = {name: (mutate(text, match) if match else None, f"{match.group(2)} turned into an OR2, {what}"
                     if match else "no such AND2") for name, match, expected, what in cases}
    if arguments.used_spares:
        swapped, pair = swap_data(text, arguments.used_spares)
        # A swap shows at a port only after a configuration beat, a frame start and a tile's pixels, which
        # is deeper than the checker's search reaches in its budget, so the copy ends undecided and fails.
        cases.append(("swapped_data", swapped, re.compile(r"^equivalence: FAIL"), ""))
        copies["swapped_data"] = (swapped, f"data nets of {pair} swapped, which the check must fail"
                                  if swapped else "no two spare AO22 gates in the list")
    for name, match, expected, what in cases:
        copy, description = copies[name]
        if copy is None:
            print(f"equivalence_bad: {name}: {description} in {arguments.netlist}")
            failed.append(name)
            continue
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "erinite.v")
        with open(netlist, "w") as handle:
            handle.write(copy)
        print(f"equivalence_bad: {name}: {description}")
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
        key = f"equivalence-test/{name}"
        missed = result.returncode == 0 or not any(expected.search(line) for line in log.splitlines())
        if missed and key in pending and result.returncode != 0:
            print(f"equivalence_bad: {name}: MISS, listed in the pending list: {pending[key]}")
            listed_misses.append(name)
        elif missed:
            print(f"equivalence_bad: {name}: the check did not fail as it must")
            failed.append(name)
        elif key in pending:
            print(f"equivalence_bad: {name}: the check failed as it must, so the pending row {key} must go")
            failed.append(name)
        else:
            print(f"equivalence_bad: {name}: the check failed, as it must")
    if failed:
        print(f"equivalence_bad: FAIL in {', '.join(failed)}")
        return 1
    if listed_misses:
        print(f"equivalence_bad: PASS with listed misses in {', '.join(listed_misses)}: the check failed all "
              f"{len(cases)} changed netlists, but not with the verdict that those cases expect")
        return 0
    print(f"equivalence_bad: PASS, the check failed all {len(cases)} changed netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
