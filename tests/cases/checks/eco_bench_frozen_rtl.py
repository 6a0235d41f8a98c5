#!/usr/bin/env python3
# Patched bench on the frozen RTL

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Runs whose vectors hold a CODER_LIMITS value that release 1.0 and release 1.1 store differently
CHANGE_RUNS = {
    "coder_limits": "LIMIT 0 and 15, RESET 0 and 3 written in mid-traffic",
    "reset_in": "LIMIT 12, RESET 2 as the first beat after rst_in_n alone",
    "reset_core": "LIMIT 5, RESET 3 as the first beat after rst_core_n alone",
    "config_midstream": "LIMIT 8 written in round 2",
    "random_ready": "the config_midstream vectors under random ready",
}
LIMITS_FAIL = re.compile(r"BENCH FAIL .*: LIMIT (\d+) RESET (\d+), expected (\d+) (\d+)")
SUMMARY = re.compile(r"BENCH FAIL \d+ check\(s\) failed")
LIMITS_HEADER = 0x8002


def step(message):
    print(f"eco_bench_frozen_rtl: {message}", flush=True)


def release_10(value):
    limit = value & 0x3F
    reset = value >> 8 & 0x3F
    return (limit if 16 <= limit <= 32 else 32, reset if 4 <= reset <= 32 else 32)


def release_11(value):
    return (min(max(value & 0x3F, 16), 32), min(max(value >> 8 & 0x3F, 4), 32))


def bench_command(simulator, design, files, entry):
    bench = design["bench"]
    command = shlex.split(simulator)
    for folder in design.get("inc", []) + bench.get("inc", []):
        command += ["-I", folder]
    for name, value in (bench.get("defines") or {}).items():
        command += ["-D", f"{name}={value}"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += files + bench["files"]
    for model in sorted(glob.glob("tb/models/*.v")):
        command += ["-v", model]
    command += ["--top", bench["top"]]
    command += shlex.split(entry) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    return command


def run_bench(command, log_path):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line and not SUMMARY.search(line)]
    passed = returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not failures
    return {"passed": passed, "returncode": returncode, "failures": failures, "lines": lines,
            "seconds": time.time() - started, "log": log_path}


def limits_writes(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word >> 80 & 1 and word >> 64 & 0xFFFF == LIMITS_HEADER:
                values.append(word & ((1 << 64) - 1))
    return values


def main():
    parser = argparse.ArgumentParser(description="Show that the release 1.1 bench fails the frozen RTL on the "
                                                 "CODER_LIMITS runs alone")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--design", default="design.json", help="design file of the frozen RTL")
    parser.add_argument("--eco-design", default="build/erinite_eco/design.json",
                        help="design file of the patched copy, written by scripts/eco_tree.py")
    parser.add_argument("--out", default="build/checks/eco_bench_frozen_rtl", help="folder for the logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read both design files
    try:
        with open(arguments.design) as handle:
            frozen = json.load(handle)
        with open(arguments.eco_design) as handle:
            patched = json.load(handle)
    except (OSError, ValueError) as error:
        step(f"cannot read a design file: {error}")
        step("FAIL")
        return 1
    files = frozen["files"]
    missing = [path for path in files + patched["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        step(f"missing files: {' '.join(missing)}")
        step("FAIL")
        return 1
    if patched["bench"]["files"] == frozen["bench"]["files"]:
        step(f"{arguments.eco_design} names the frozen bench, not a patched copy")
        step("FAIL")
        return 1
    step(f"RTL: {len(files)} files of {arguments.design}; bench: {' '.join(patched['bench']['files'])}")

    # Run every bench entry of the copy on the frozen RTL
    runs = {}
    for entry in patched["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        name = match.group(1) if match else entry
        expected = "FAIL" if name in CHANGE_RUNS else "pass"
        run = run_bench(bench_command(arguments.simulator, patched, files, entry),
                        os.path.join(arguments.out, f"{name}.log"))
        runs[name] = run
        verdict = "pass" if run["passed"] else "FAIL"
        step(f"{name:18s} {verdict} in {run['seconds']:.1f} s, expected {expected}, log {run['log']}")
        for line in run["failures"][:1]:
            print(f"  {line}")
        if run["returncode"] is None:
            print(f"  {run['lines'][-1] if run['lines'] else 'no output'}")

    # Judge each run
    problems = []
    for name, reason in CHANGE_RUNS.items():
        if name not in runs:
            problems.append(f"{name} is not among the bench runs")
        elif runs[name]["passed"]:
            problems.append(f"{name} passed the frozen RTL although it tests {reason}")
        elif runs[name]["returncode"] is None:
            problems.append(f"{name} did not finish")
        else:
            match = LIMITS_FAIL.search(runs[name]["failures"][0]) if runs[name]["failures"] else None
            if not match or match.group(1, 2) == match.group(3, 4):
                problems.append(f"{name} failed, but not first on a tile's LIMIT and RESET")
    for name, run in runs.items():
        if name not in CHANGE_RUNS and not run["passed"]:
            problems.append(f"{name} failed although no CODER_LIMITS value of it changes")

    # Rerun coder_limits to the end, to see each write that the releases store differently
    cases = re.search(r"\+cases=(\S+)", next((entry for entry in patched["bench"]["plusargs"]
                                              if "+test=coder_limits" in entry), ""))
    beats_path = os.path.join(cases.group(1) if cases else "tests/cases/", "coder_limits.beats")
    if not os.path.isfile(beats_path):
        problems.append(f"cannot read {beats_path}")
    else:
        values = limits_writes(beats_path)
        differing = {(release_10(value), release_11(value)) for value in values
                     if release_10(value) != release_11(value)}
        step(f"coder_limits: {len(values)} CODER_LIMITS writes in {beats_path}, "
             f"{len(differing)} stored differently by the two releases")
        entry = next(entry for entry in patched["bench"]["plusargs"] if "+test=coder_limits" in entry)
        run = run_bench(bench_command(arguments.simulator, patched, files, entry + " +max_failures=100000"),
                        os.path.join(arguments.out, "coder_limits_all.log"))
        seen = {((int(m.group(1)), int(m.group(2))), (int(m.group(3)), int(m.group(4))))
                for m in map(LIMITS_FAIL.search, run["failures"]) if m}
        step(f"coder_limits to the end: {'pass' if run['passed'] else 'FAIL'} in {run['seconds']:.1f} s, "
             f"{len(run['failures'])} failed checks, log {run['log']}")
        for old, new in sorted(differing):
            found = "caught" if (old, new) in seen else "MISSED"
            step(f"  stored {old[0]}/{old[1]} where {new[0]}/{new[1]} is expected: {found}")
        for old, new in sorted(seen - differing):
            problems.append(f"coder_limits reports {old[0]}/{old[1]} against {new[0]}/{new[1]}, "
                            f"which no write explains")
        if not differing or not differing <= seen:
            problems.append("coder_limits misses a write that the releases store differently")
        if run["returncode"] is None:
            problems.append("coder_limits did not finish when run to the end")

    # Verdict
    for problem in problems:
        step(problem)
    if problems:
        step(f"FAIL, {len(problems)} problem(s)")
        return 1
    step(f"PASS, {', '.join(CHANGE_RUNS)} fail on the frozen RTL and the other "
         f"{len(runs) - len(CHANGE_RUNS)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
