#!/usr/bin/env python3
"""Bench runs in the simulator"""

import glob
import json
import shlex
import subprocess
import sys
import time


def main():
    design_path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    simulator = shlex.split(sys.argv[2]) if len(sys.argv) > 2 else ["poppy", "sim"]
    log_dir = sys.argv[3] if len(sys.argv) > 3 else "build/erinite/bench"
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        print(f"bench: {design_path} names no bench")
        return 1

    # Build the common command line
    words = list(simulator)
    for folder in design.get("inc", []) + bench.get("inc", []):
        words += ["-I", folder]
    for name, value in (bench.get("defines") or {}).items():
        words += ["-D", f"{name}={value}"]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    words += design["files"] + bench["files"]
    for model in sorted(glob.glob("tb/models/*.v")):
        words += ["-v", model]
    words += ["--top", bench["top"]]
    period = design["clocks"][0]["period_ns"]

    # Run each plusargs entry
    failures = []
    for entry in bench.get("plusargs") or [""]:
        name = entry.replace("+", "").replace(" ", ",") or "default"
        command = words + shlex.split(entry) + [f"+period_ns={period}"]
        log_path = f"{log_dir}/{name.replace('=', '_').replace(',', '_').replace('/', '_')}.log"
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        subprocess.run(["mkdir", "-p", log_dir], check=True)
        with open(log_path, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        passed = (result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
                  and "BENCH FAIL" not in output)
        verdict = "pass" if passed else "FAIL"
        print(f"bench: {name:40s} {verdict} in {time.time() - started:.1f} s, log {log_path}", flush=True)
        if not passed:
            failures.append(name)
            for line in output.splitlines()[-10:]:
                print(f"  {line}")

    print(f"bench: {len(failures)} of {len(bench.get('plusargs') or [''])} runs failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
