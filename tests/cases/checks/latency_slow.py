#!/usr/bin/env python3
# Header latency run against a dispatcher that waits before each dispatch

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

DISPATCHER = "rtl/dispatcher.v"
WAIT_CYCLES = 8
ADVANCE = "  assign advance = chosen_valid & (|lane_ready);\n"
SLOW_ADVANCE = f"""  reg [{WAIT_CYCLES - 1}:0] chosen_age;

  always @(posedge clk) begin
    if (reset | pick_enable)
      chosen_age <= {WAIT_CYCLES}'d0;
    else
      chosen_age <= {{chosen_age[{WAIT_CYCLES - 2}:0], 1'b1}};
  end

  assign advance = chosen_valid & (|lane_ready) & chosen_age[{WAIT_CYCLES - 1}];
"""
LATENCY_FAIL = re.compile(r"BENCH FAIL header latency ([0-9.]+) ns exceeds ([0-9.]+) ns")
FIGURE = re.compile(r"^FIGURE header_latency_cycles (\d+)")
TILE = re.compile(r"^bench: beamlet .* ([0-9.]+) ns later$")
SUMMARY = re.compile(r"^BENCH FAIL \d+ check\(s\) failed")


def write_slow_copy(files, folder):
    with open(DISPATCHER) as handle:
        text = handle.read()
    found = text.count(ADVANCE)
    if found != 1:
        print(f"latency_slow: expected one line '{ADVANCE.strip()}' in {DISPATCHER}, found {found}")
        return None

    # Copy every design file, the dispatcher with the wait
    copies = []
    for name in files:
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if name == DISPATCHER:
            with open(path, "w") as handle:
                handle.write(text.replace(ADVANCE, SLOW_ADVANCE))
        else:
            shutil.copyfile(name, path)
        copies.append(path)
    print(f"latency_slow: wrote {len(copies)} design files to {folder}, "
          f"{DISPATCHER} holding each chosen slot {WAIT_CYCLES} extra clk_core cycles")
    return copies


def bench_command(simulator, design, files):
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

    # Let every failed check report, not only the first
    command += ["+test=latency", f"+period_ns={design['clocks'][0]['period_ns']}", "+max_failures=20"]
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
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL") and not SUMMARY.match(line)]
    figures = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    latencies = [float(match.group(1)) for match in map(TILE.match, lines) if match]
    passed = (returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and not failures and bool(figures))
    return {
        "passed": passed,
        "returncode": returncode,
        "failures": failures,
        "figure": figures[-1] if figures else None,
        "worst": max(latencies) if latencies else None,
        "lines": lines,
        "seconds": time.time() - started,
        "log": log_path,
    }


def describe(label, run):
    verdict = "pass" if run["passed"] else "FAIL"
    worst = f"{run['worst']:.3f} ns" if run["worst"] is not None else "none"
    print(f"latency_slow: {label:9s} {verdict} in {run['seconds']:.1f} s, "
          f"header_latency_cycles {run['figure']}, worst {worst}, log {run['log']}")
    for line in run["failures"]:
        print(f"  {line}")
    if not run["passed"] and not run["failures"]:
        for line in run["lines"][-5:]:
            print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="Show that the bench's header latency check fails on a slow dispatcher")
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--out", default="build/checks/latency_slow", help="folder for the slow copy and the logs")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    os.makedirs(arguments.out, exist_ok=True)
    copies = write_slow_copy(design["files"], os.path.join(arguments.out, "slow"))
    if copies is None:
        print("latency_slow: FAIL")
        return 1

    # Run the latency run on the RTL, which must pass
    real = run_bench(bench_command(arguments.simulator, design, design["files"]),
                     os.path.join(arguments.out, "rtl.log"))
    describe("RTL", real)

    # Run it on the slow copy, which must fail on the latency bound alone
    slow = run_bench(bench_command(arguments.simulator, design, copies), os.path.join(arguments.out, "slow.log"))
    describe("slow copy", slow)
    latency = [line for line in slow["failures"] if LATENCY_FAIL.match(line)]
    others = [line for line in slow["failures"] if not LATENCY_FAIL.match(line)]
    if not slow["passed"] and not latency:
        print("latency_slow: the slow copy failed, but no check reported the header latency")
    if others:
        print(f"latency_slow: {len(others)} other check(s) also failed on the slow copy")

    if real["passed"] and not slow["passed"] and latency:
        print(f"latency_slow: PASS, the bench passes the RTL at {real['figure']} cycles "
              f"and fails the slow copy at {slow['figure']} cycles")
        return 0
    print("latency_slow: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
