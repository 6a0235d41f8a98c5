#!/usr/bin/env python3
# Two RTL versions of a module proved equal with gatesyn and eqcheck

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

LIBRARY_DIR = "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ["SIMPLE_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
EXIT_MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "the checker could not run"}
OPEN_VALUE_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case", "latch"}


def step(message):
    print(f"prove_module_equal: {message}", flush=True)


def libraries(flow_home):
    return [os.path.join(flow_home, LIBRARY_DIR, f"asap7sc7p5t_{group.format(vt=vt)}")
            for vt in ["RVT", "LVT", "SLVT"] for group in LIBRARY_GROUPS]


def run_logged(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def write_reference(top, files, output, threads, log_path):
    command = ["gatesyn", "ref", "--top", top, "--threads", str(threads), "-o", output,
               "--findings", output + ".findings"] + files
    if run_logged(command, log_path) != 0 or not os.path.exists(output):
        return None
    kinds = [line.split()[0] for line in open(output + ".findings")
             if line.strip() and not line.startswith("/*")]
    return sorted(set(kinds) & OPEN_VALUE_FINDINGS)


def witness_values(report):
    # Join the bits of the first difference into one value per port
    differences = report.get("comparison", {}).get("differences") or []
    if not differences:
        return {}
    values = {}
    for name, bit in (differences[0].get("witness") or {}).items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        port, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        values[port] = values.get(port, 0) | (int(bit) << index)
    return values


def prove(run_folder, golden, candidate, top, library_paths, threads, budget, name):
    quoted = ", ".join(f"'{path}'" for path in library_paths)
    job = [
        "input_paths:",
        f"  - ['inputs/{golden}', 'inputs/{golden}.boxes']",
        f"  - ['inputs/{candidate}', 'inputs/{golden}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
        f"trace_vcd: '{name}.vcd'",
    ]
    with open(os.path.join(run_folder, f"{name}.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    started = time.time()
    returncode = run_logged(["eqcheck", "--config", f"{name}.yaml"], os.path.join(run_folder, f"{name}.out"),
                            cwd=run_folder)
    seconds = time.time() - started
    output = open(os.path.join(run_folder, f"{name}.out")).read().splitlines()
    verdicts = [line.split("[eqcheck] ", 1)[-1] for line in output if "Verdict:" in line]
    report_path = os.path.join(run_folder, f"{name}.json")
    report = json.load(open(report_path)) if os.path.exists(report_path) else {}
    return returncode, verdicts, report, seconds


def main():
    parser = argparse.ArgumentParser(description="Prove a candidate RTL module equal to a golden one")
    parser.add_argument("--top", required=True, help="top module of both file sets")
    parser.add_argument("--golden", nargs="+", required=True, help="golden RTL files")
    parser.add_argument("--candidate", nargs="+", required=True, help="candidate RTL files")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=300, help="wall-clock budget of each proof in seconds")
    arguments = parser.parse_args()

    # Work in real paths, with the inputs one folder below the checker's
    run_folder = os.path.realpath(arguments.out)
    inputs = os.path.join(run_folder, "inputs")
    shutil.rmtree(run_folder, ignore_errors=True)
    os.makedirs(inputs)
    library_paths = libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    missing = [path for path in library_paths + arguments.golden + arguments.candidate if not os.path.exists(path)]
    if missing:
        step(f"FAIL, missing {', '.join(missing)}")
        return 2
    golden = [os.path.realpath(path) for path in arguments.golden]
    candidate = [os.path.realpath(path) for path in arguments.candidate]
    step(f"{arguments.top}: golden {' '.join(arguments.golden)}")
    step(f"{arguments.top}: candidate {' '.join(arguments.candidate)}")

    # Write both references
    for label, files in [("golden", golden), ("candidate", candidate)]:
        open_values = write_reference(arguments.top, files, os.path.join(inputs, f"{label}_reference.v"),
                                      arguments.threads, os.path.join(run_folder, f"{label}_reference.log"))
        if open_values is None:
            step(f"FAIL, the {label} reference could not be written, see {label}_reference.log")
            return 2
        if open_values:
            step(f"FAIL, the {label} reference leaves values open ({', '.join(open_values)}), "
                 "which a proof under golden_x free cannot decide")
            return 2

    # Synthesize the candidate, since the checker takes a netlist on that side
    command = ["gatesyn", "--top", arguments.top, "--threads", str(arguments.threads), "--same-polarity",
               "-o", os.path.join(inputs, "candidate.v")]
    for path in library_paths:
        command += ["--lib", path]
    if run_logged(command + candidate, os.path.join(run_folder, "candidate_synthesis.log")) != 0:
        step("FAIL, the candidate could not be synthesized, see candidate_synthesis.log")
        return 2

    # Check the netlist against the candidate's own RTL first
    returncode, verdicts, _, seconds = prove(run_folder, "candidate_reference.v", "candidate.v", arguments.top,
                                             library_paths, arguments.threads, arguments.budget, "netlist")
    for line in verdicts:
        step(f"netlist against the candidate RTL: {line}")
    if returncode != 0:
        step(f"FAIL, the candidate netlist is not proved equal to its RTL "
             f"(exit {returncode}, {EXIT_MEANING.get(returncode, 'unknown exit')}), see netlist.out")
        return 2
    step(f"netlist against the candidate RTL: exit 0 after {seconds:.1f} s")

    # Prove the candidate against the golden
    returncode, verdicts, report, seconds = prove(run_folder, "golden_reference.v", "candidate.v", arguments.top,
                                                  library_paths, arguments.threads, arguments.budget, "proof")
    for line in verdicts:
        step(f"candidate against the golden: {line}")
    if returncode == 1:
        values = witness_values(report)
        if values:
            step("first difference at " + ", ".join(f"{port} = {value}" for port, value in sorted(values.items())))
        else:
            step("the report holds no witness of the difference")
    meaning = EXIT_MEANING.get(returncode, "unknown exit")
    step(f"exit {returncode} ({meaning}) after {seconds:.1f} s")
    return returncode if returncode in (0, 1) else 2


if __name__ == "__main__":
    sys.exit(main())
