#!/usr/bin/env python3
# Registers whose next state changed, from eqcheck's diagnosis

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_equivalence import EXIT_MEANING, libraries  # noqa: E402

FLOP = re.compile(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def step(message):
    print(f"changed registers: {message}", flush=True)


def flops(text):
    return {name: (cell, dict((pin, net.strip()) for pin, net in PIN.findall(body)))
            for cell, name, body in FLOP.findall(text)}


def add_new_registers(frozen_text, changed_text):
    # Give the frozen netlist the changed netlist's new registers
    # Registers are paired by name, and a register that the frozen netlist lacks would leave its
    # readers with no partner. Each new register is added as a flop that holds 0 (D tied low), clocked
    # by the frozen net of a register that shares its clock in the changed netlist. Its own data point
    # then differs, and the points that read it compare against the changed netlist's logic.
    frozen = flops(frozen_text)
    changed = flops(changed_text)
    new = sorted(name for name in changed if name not in frozen)
    added = []
    for index, name in enumerate(new):
        cell, pins = changed[name]
        clock = next((frozen[other][1]["CLK"] for other, (_, other_pins) in changed.items()
                      if other in frozen and other_pins.get("CLK") == pins.get("CLK")), None)
        if clock is None:
            raise ValueError(f"no frozen register shares the clock of {name}")
        added.append(f"  {cell} {name} (\n    .QN(changed_registers_open_{index}),\n    .CLK({clock}),\n"
                     f"    .D(1'b0)\n  );\n")
    wires = "".join(f"  wire changed_registers_open_{index};\n" for index in range(len(new)))
    end = frozen_text.rindex("endmodule")
    return frozen_text[:end] + wires + "".join(added) + frozen_text[end:], new


def main():
    parser = argparse.ArgumentParser(description="Lists the registers of a frozen netlist whose next state differs "
                                                 "from a changed netlist's.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--list", required=True, help="file to write, one register a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=240)
    args = parser.parse_args()

    # Work in real paths, with the inputs one folder below the checker's
    run_folder = os.path.realpath(args.out)
    inputs = os.path.join(run_folder, "inputs")
    shutil.rmtree(run_folder, ignore_errors=True)
    os.makedirs(inputs)
    changed_text = open(args.changed).read()
    try:
        candidate_text, new_registers = add_new_registers(open(args.frozen).read(), changed_text)
    except ValueError as error:
        step(f"FAIL, {error}")
        return 1
    with open(os.path.join(inputs, "golden.v"), "w") as handle:
        handle.write(changed_text)
    with open(os.path.join(inputs, "candidate.v"), "w") as handle:
        handle.write(candidate_text)
    step(f"golden {args.changed}, candidate {args.frozen} with {len(new_registers)} new registers holding 0")

    # Compare both netlists register by register
    # With registers paired by name each register's data is compared as a function of the registers and
    # the inputs, so a register whose next state changed shows as a differing point at once. The
    # checker stops at the first differences it has seen; the list is therefore not a proof that no
    # other register changed, and the proof of the ECO netlist against the changed RTL is what shows
    # that it was complete.
    quoted_libraries = ", ".join(f"'{path}'" for path in libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    job_lines = [
        "input_paths: ['inputs/golden.v', 'inputs/candidate.v']",
        "verilog_design1_top: 'erinite'",
        "verilog_design2_top: 'erinite'",
        f"liberty_files: [{quoted_libraries}]",
        "registers: paired",
        "coarse_cells: true",
        "clock: [clk_in, clk_core, clk_scan]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(run_folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job_lines) + "\n")
    started = time.time()
    with open(os.path.join(run_folder, "eqcheck.out"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_folder, stdout=log,
                                stderr=subprocess.STDOUT)
    step(f"eqcheck exit {result.returncode} ({EXIT_MEANING.get(result.returncode, 'unknown exit')}) "
         f"after {time.time() - started:.0f} s")
    report_path = os.path.join(run_folder, "report.json")
    if result.returncode != 1:
        step("FAIL, the netlists are not found to differ" if result.returncode == 0 else
             f"FAIL, no diagnosis, see {run_folder}")
        return 1
    if not os.path.exists(report_path):
        step(f"FAIL, eqcheck wrote no report in {run_folder}")
        return 1

    # Take the registers at the differing points
    diagnosis = json.load(open(report_path)).get("diagnosis") or {}
    registers = []
    for point in diagnosis.get("failing") or []:
        name, _, pin = point.get("candidate", "").rpartition(":")
        if pin != "data" or not name:
            step(f"FAIL, differing point {point.get('candidate')} is not a register's data")
            return 1
        registers.append(name)
    if diagnosis.get("unmatched"):
        step(f"FAIL, {len(diagnosis['unmatched'])} registers have no partner")
        return 1
    if diagnosis.get("undecided"):
        step(f"note: {diagnosis['undecided']} points were not compared once the first differences were found")

    # Keep the new registers apart
    new_registers = [name.lstrip("\\") for name in new_registers]
    registers = [name.lstrip("\\") for name in registers]
    missing = [name for name in new_registers if name not in registers]
    if missing:
        step(f"FAIL, {len(missing)} new registers are not among the differing points: {', '.join(missing)}")
        return 1
    for name in new_registers:
        step(f"{name} is new")
    registers = [name for name in registers if name not in new_registers]
    if not registers:
        step("FAIL, no register of the frozen netlist differs")
        return 1
    with open(args.list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in registers))
    for name in registers:
        step(f"{name} differs")
    step(f"{len(registers)} registers written to {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
