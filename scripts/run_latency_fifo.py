#!/usr/bin/env python3
# Header latency from the ingress FIFO pop

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

MONITOR = "tb/header_latency_monitor.sv"
BOUND_CYCLES = 10

# The latency run meets an empty block for each tile. In the workload every
# group completes up to eight tiles on one beat, so its figures are contended.
RUNS = {
    "latency": "single_beamlet, one beamlet with 400 idle cycles after each tile",
    "workload": "workload, all 61 beamlets at the full rate",
}

TILE = re.compile(r"^latency_fifo: tile slot (\d+) beamlet (\d+) sequence (\d+), popped at cycle (\d+), "
                  r"header at cycle (\d+), (\d+) cycles, (uncontended|contended, .+)$")
OPEN = re.compile(r"^latency_fifo: (\d+) tiles still without a header, (\d+) unpaired events$")
DELIVERED = re.compile(r"^bench: (\d+) tiles sent, (\d+) delivered")


def step(message):
    print(f"latency_fifo: {message}", flush=True)


def bench_command(simulator, design, files, run):
    bench = design["bench"]
    command = shlex.split(simulator)
    for folder in design.get("inc", []) + bench.get("inc", []):
        command += ["-I", folder]
    for name, value in (bench.get("defines") or {}).items():
        command += ["-D", f"{name}={value}"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += files + bench["files"] + [MONITOR]
    for model in sorted(glob.glob("tb/models/*.v")):
        command += ["-v", model]
    command += ["--top", bench["top"], f"+test={run}", f"+period_ns={design['clocks'][0]['period_ns']}"]
    return command


def simulate(command, log_path, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        returncode = None
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return returncode, [line.strip() for line in output.splitlines() if line.strip()], time.time() - started


def judge_run(run, lines, returncode):
    problems = []
    tiles = []
    for line in lines:
        match = TILE.match(line)
        if match:
            tiles.append({"slot": int(match.group(1)), "beamlet": int(match.group(2)),
                          "sequence": int(match.group(3)), "cycles": int(match.group(6)),
                          "state": match.group(7), "line": line})
    errors = [line for line in lines if line.startswith("latency_fifo: ERROR")]
    problems += errors

    # Check that every delivered tile was paired and none was left open
    summary = [OPEN.match(line) for line in lines if OPEN.match(line)]
    delivered = [int(match.group(2)) for match in map(DELIVERED.match, lines) if match]
    if not summary:
        problems.append(f"run {run}: the monitor printed no summary")
    elif int(summary[-1].group(1)) or int(summary[-1].group(2)):
        problems.append(f"run {run}: {summary[-1].group(0)[len('latency_fifo: '):]}")
    if not delivered:
        problems.append(f"run {run}: the bench printed no tile count")
    elif delivered[-1] != len(tiles):
        problems.append(f"run {run}: the bench delivered {delivered[-1]} tiles, the monitor paired {len(tiles)}")

    # Take the bench's own verdict
    bench_passed = returncode == 0 and bool(lines) and "BENCH PASS" in lines[-6:] and \
        not any(line.startswith("BENCH FAIL") for line in lines)
    if not bench_passed:
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        problems.append(f"run {run}: bench did not pass (exit {returncode})" +
                        (f", {failed[0]}" if failed else ""))
    return tiles, problems


def describe(label, tiles):
    if not tiles:
        step(f"{label}: no tiles")
        return None
    cycles = sorted(tile["cycles"] for tile in tiles)
    worst = cycles[-1]
    spread = f"{cycles[0]} to {worst}" if cycles[0] != worst else f"{worst}"
    step(f"{label}: {len(tiles)} tiles, {spread} cycles, worst {worst}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Measure the header latency from the ingress FIFO pop")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--rtl-folder", default="", help="folder that holds a copy of the design files")
    parser.add_argument("--runs", default="latency,workload", help="bench runs, comma separated")
    parser.add_argument("--out", default="build/latency_fifo", help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    files = [os.path.join(arguments.rtl_folder, name) for name in design["files"]]
    missing = [name for name in files + [MONITOR] if not os.path.exists(name)]
    if missing:
        step(f"FAIL, missing {', '.join(missing)}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.rtl_folder:
        step(f"design files from {arguments.rtl_folder}")

    # Run each case with the monitor bound into the top
    uncontended = []
    contended = []
    problems = []
    for run in [name for name in arguments.runs.split(",") if name]:
        if run not in RUNS:
            step(f"FAIL, unknown run {run}")
            return 1
        step(f"run {run} ({RUNS[run]})")
        log_path = os.path.join(arguments.out, f"{run}.log")
        returncode, lines, seconds = simulate(bench_command(arguments.simulator, design, files, run), log_path,
                                              arguments.timeout)
        tiles, found = judge_run(run, lines, returncode)
        problems += found
        step(f"run {run} ended with exit {returncode} after {seconds:.1f} s, {len(tiles)} headers paired, "
             f"log {log_path}")
        for tile in tiles:
            if run == "latency" or tile["state"] == "uncontended":
                print(f"  {tile['line'][len('latency_fifo: '):]}")
        uncontended += [dict(tile, run=run) for tile in tiles if tile["state"] == "uncontended"]
        contended += [dict(tile, run=run) for tile in tiles if tile["state"] != "uncontended"]

    # List the contended tiles without judging them
    if contended:
        describe("contended (not judged)", contended)
        for reason in sorted({tile["state"] for tile in contended}):
            describe(f"  {reason}", [tile for tile in contended if tile["state"] == reason])
    worst = describe(f"uncontended (bound {BOUND_CYCLES})", uncontended)

    with open(os.path.join(arguments.out, "latency.txt"), "w") as handle:
        handle.write("# Written by scripts/run_latency_fifo.py\n")
        handle.write("run slot beamlet sequence cycles state\n")
        for tile in uncontended + contended:
            handle.write(f"{tile['run']} {tile['slot']} {tile['beamlet']} {tile['sequence']} {tile['cycles']} "
                         f"{tile['state'].replace(' ', '_')}\n")

    # Judge the uncontended figure
    if worst is None:
        problems.append("no uncontended tile was seen, so the bound was not checked")
    elif worst > BOUND_CYCLES:
        problems.append(f"worst uncontended header latency {worst} cycles exceeds {BOUND_CYCLES} cycles")
    for problem in problems:
        step(f"FAIL, {problem}")
    if problems:
        return 1
    step(f"PASS, worst uncontended header latency {worst} cycles from the FIFO pop, at most {BOUND_CYCLES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
