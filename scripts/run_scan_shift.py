#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
BENCH = "tb/scan_shift_tb.sv"
TOP = "scan_shift_tb"
FLAVORS = ["R", "L", "SL"]
PLATFORM_MODELS = "platforms/asap7/verilog/stdcell"


def read_chains(path):
    chains = {}
    problems = []
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 6:
            current = int(words[1])
            chains[current] = {"domain": words[2], "length": int(words[3]), "flops": []}
        elif line.startswith(" ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0])
        else:
            problems.append(f"line {number} not understood: {line.strip()[:60]}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        problems.append(f"chains {' '.join(map(str, missing))} missing")
    return chains, problems


def read_instances(path, names):
    # Keep the master and the connected pins of the named instances only
    wanted = set(names)
    found = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2).lstrip("\\")
        if name in wanted:
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            found[name] = {"master": match.group(1), "pins": pins}
    return found


def write_cell_models(flow_home, out_dir):
    # Join the kit's models into one file, once per threshold flavour
    # The kit ships its models for RVT only and repeats the primitives in every file; the
    # logic is the same in every flavour, so each module is renamed for the other two.
    # The project's own clock gate and OR models take the place of the kit's.
    own_models = {}
    for path in sorted(glob.glob("tb/models/*.v")):
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            own_models[match.group(1)] = match.group(0)
    primitives = {}
    modules = {}
    for path in sorted(glob.glob(os.path.join(flow_home, PLATFORM_MODELS, "*.v"))):
        text = re.sub(r"`\w+[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        return None, "no cell models found under " + os.path.join(flow_home, PLATFORM_MODELS)

    # Give every clock gate size the project's behaviour
    clock_gate = own_models.get("ICGx1")
    for name in list(modules):
        if name.startswith("ICG") and clock_gate:
            modules[name] = clock_gate.replace("ICGx1_ASAP7_75t_R", f"{name}_ASAP7_75t_R", 1)
    for name, text in own_models.items():
        modules[name] = text

    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavor in FLAVORS:
            for name, text in modules.items():
                handle.write(text.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavor}", 1) + "\n")
    return path, f"{len(modules)} cells in {len(FLAVORS)} flavours"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--netlist", required=True, help="stitched netlist written from the layout database")
    parser.add_argument("--chains", required=True, help="chain file of the stitching step")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work and log folder")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), help="flow scripts root")
    parser.add_argument("--plusarg", action="append", default=[], metavar="WORD",
                        help="extra plusarg for the bench, without its +, such as strobe_in_scan_en_period")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain file
    print(f"scan_shift: reading {arguments.chains}")
    try:
        chains, problems = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        chains, problems = {}, [str(error)]
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        print("scan_shift: FAIL, the chain file cannot be used")
        return 1

    # Count each chain's inversions from its flops' outputs
    print(f"scan_shift: reading {arguments.netlist}")
    flop_names = [name for chain in chains.values() for name in chain["flops"]]
    try:
        instances = read_instances(arguments.netlist, flop_names)
    except OSError as error:
        print(f"scan_shift: {error}")
        print("scan_shift: FAIL")
        return 1
    missing = [name for name in flop_names if name not in instances]
    for name in missing[:10]:
        print(f"scan_shift: flop {name} of the chain file is not in the netlist")
    if missing:
        print(f"scan_shift: FAIL, {len(missing)} flops of the chain file not in the netlist")
        return 1
    plusargs = []
    for index, chain in sorted(chains.items()):
        inversions = sum(1 for name in chain["flops"]
                         if "QN" in instances[name]["pins"] and "Q" not in instances[name]["pins"])
        invert = inversions % 2
        plusargs += [f"+chain_length_{index}={chain['length']}", f"+chain_invert_{index}={invert}"]
        print(f"scan_shift: chain {index} in {chain['domain']}, {chain['length']} flops, "
              f"{inversions} inverting, expected {'inverted' if invert else 'as sent'}")

    # Prepare the cell models
    cells, note = write_cell_models(arguments.flow_home, arguments.out)
    print(f"scan_shift: cell models: {note}")
    if cells is None:
        print("scan_shift: FAIL")
        return 1

    # Simulate
    command = shlex.split(arguments.simulator) + [BENCH, arguments.netlist, cells]
    command += ["tb/models/fakeregfile_128x64.v", "--top", TOP] + plusargs
    command += ["+" + word.lstrip("+") for word in arguments.plusarg]
    if arguments.plusarg:
        print(f"scan_shift: bench plusargs {' '.join(command[-len(arguments.plusarg):])}")
    log_path = os.path.join(arguments.out, "scan_shift.log")
    print(f"scan_shift: simulating, log {log_path}")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    for line in output.splitlines():
        if "scan_shift:" in line and "shifts done" not in line:
            print(f"  {line.strip()}")
    print(f"scan_shift: simulation took {time.time() - started:.0f} s")

    # Judge
    passed = returncode == 0 and f"scan_shift: PASS, {CHAINS} chains" in output
    if passed:
        print(f"scan_shift: PASS, {CHAINS} chains of {len(flop_names)} flops flushed")
        return 0
    if returncode is None or "scan_shift: FAIL" not in output:
        print("scan_shift: the simulation did not finish, see the log")
    print("scan_shift: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
