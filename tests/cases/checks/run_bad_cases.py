#!/usr/bin/env python3
# Bad inputs for the project's own checks

import argparse
import os
import shlex
import subprocess
import sys

HERE = "tests/cases/checks"
WORK = "build/checks/bad_cases"


def run(command, log_name, environment=None):
    # Run from the project root and keep the output
    os.makedirs(WORK, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=7200,
                                env=dict(os.environ, **(environment or {})))
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(os.path.join(WORK, log_name), "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return returncode, output


def expect(name, returncode, output, code, text):
    # Pass a case when the check ends with the expected exit code and names the fault
    caught = returncode == code and text in output
    print(f"bad_cases: {name:<50} {'as expected' if caught else 'UNEXPECTED'}"
          f" (exit {returncode}, {'found' if text in output else 'no'} '{text}')")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Show that each check fails on its bad input")
    parser.add_argument("--simulator", required=True, help="four-state simulator command line")
    parser.add_argument("--pnr", required=True, help="place-and-route shell command line")
    parser.add_argument("--scan-netlist", help="stitched netlist of the layout, for a damaged chain file")
    parser.add_argument("--scan-chains", help="chain file of the layout")
    parser.add_argument("--clock-tree-build", help="layout build folder with a clock tree, for a damaged tree")
    parser.add_argument("--equivalence-netlist", help="layout netlist, for a damaged copy")
    arguments = parser.parse_args()
    results = []

    # Threshold share
    for case in ["vt_share_over.v", "vt_share_over.def"]:
        code, output = run(["python3", "scripts/check_vt_share.py", f"{HERE}/{case}"], f"{case}.log")
        results.append(expect(f"SLVT share of {case}", code, output, 1, "vt_share: FAIL, SLVT 40.0%"))

    # Four-state reset
    skid_copy = f"{WORK}/four_state/skid_buffer.v"
    code, output = run(["python3", f"{HERE}/remove_reset.py", "rtl/skid_buffer.v", "out_valid", skid_copy],
                       "remove_reset.log")
    if code == 0:
        code, output = run(["python3", "scripts/run_four_state.py", "--simulator", arguments.simulator,
                            "--replace", f"rtl/skid_buffer.v={skid_copy}", "--modes", "func",
                            "--out", f"{WORK}/four_state"], "four_state.log")
    results.append(expect("four-state, skid buffer without reset", code, output, 1, "erinite.code_valid unknown"))

    # Scan shift on the small netlist
    scan_simulator = arguments.simulator + " -nospecify"
    code, output = run(["python3", f"{HERE}/make_scan_cases.py", "--out", f"{WORK}/scan"], "make_scan_cases.log")
    scan_cases = [
        ("scan shift, small netlist", "small.v", "small.chains", 0, "scan_shift: PASS, 16 chains of 152 flops"),
        ("scan shift, small netlist with a bypassed flop", "small_bypassed.v", "small.chains", 1,
         "chain 4 is 5 flops inverting, expected 6 non-inverting"),
        ("scan shift, small chain file short of a flop", "small.v", "small_short.chains", 1,
         "chain 7 is 9 flops inverting, expected 8 non-inverting"),
    ]
    for name, netlist, chains, expected_code, text in scan_cases:
        code, output = run(["python3", "scripts/run_scan_shift.py", "--simulator", scan_simulator,
                            "--netlist", f"{WORK}/scan/{netlist}", "--chains", f"{WORK}/scan/{chains}",
                            "--out", f"{WORK}/scan/{netlist}_{chains}"], f"scan_{netlist}_{chains}.log")
        results.append(expect(name, code, output, expected_code, text))

    # Scan shift on the layout with one flop lost from the chain file
    if arguments.scan_netlist and arguments.scan_chains:
        code, output = run(["python3", f"{HERE}/make_scan_cases.py", "--out", f"{WORK}/scan",
                            "--damage", arguments.scan_chains], "damage_chains.log")
        if code == 0:
            code, output = run(["python3", "scripts/run_scan_shift.py", "--simulator", scan_simulator,
                                "--netlist", arguments.scan_netlist, "--chains", f"{WORK}/scan/damaged.chains",
                                "--out", f"{WORK}/scan/layout"], "scan_layout.log")
        results.append(expect("scan shift, layout chain file short of a flop", code, output, 1, "chain 7 is"))

    # Clock tree with one late sink
    if arguments.clock_tree_build:
        code, output = run(shlex.split(arguments.pnr) + [f"{HERE}/damage_clock_tree.tcl"], "damage_clock_tree.log",
                           {"LAYOUT_BUILD": arguments.clock_tree_build, "DAMAGED_BUILD": f"{WORK}/clock_tree"})
        if code == 0:
            code, output = run(["python3", "scripts/check_clock_tree.py", "--pnr", arguments.pnr,
                                "--build", f"{WORK}/clock_tree", "--out", f"{WORK}/clock_tree/logs"],
                               "clock_tree.log")
        results.append(expect("clock tree, eight buffers before one sink", code, output, 1,
                              "clock_tree: FAIL in func, shift, capture"))

    # Equivalence with one gate changed
    if arguments.equivalence_netlist:
        damaged = f"{WORK}/damaged_layout.v"
        code, output = run(["python3", f"{HERE}/damage_netlist.py", arguments.equivalence_netlist, damaged],
                           "damage_netlist.log")
        if code == 0:
            code, output = run(["python3", "tools/run_equivalence.py", "--netlist", damaged,
                                "--out", f"{WORK}/equivalence"], "equivalence.log")
        results.append(expect("equivalence, one AND gate made OR", code, output, 1, "(not equivalent)"))

    # Report
    caught = sum(results)
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
