#!/usr/bin/env python3
# Project checks and sign-off on the final layout

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def run_target(make, target, variables, log_path):
    command = [make, "--no-print-directory", target] + variables
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started


def last_line(path):
    lines = [line.rstrip() for line in open(path, errors="replace") if line.strip()]
    return lines[-1] if lines else "(no output)"


def main():
    parser = argparse.ArgumentParser(description="Runs every project check on the final layout beside the sign-off.")
    parser.add_argument("--layout", required=True, help="layout build folder")
    parser.add_argument("--logs", required=True, help="folder for one log per check")
    parser.add_argument("--signoff", required=True, help="sign-off command line")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("targets", nargs="+", help="make targets, one per check")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)
    variables = [f"LAYOUT_DIR={args.layout}"]

    # Start the sign-off
    signoff_log = os.path.join(args.logs, "signoff.log")
    print(f"Sign-off: {args.signoff}", flush=True)
    started = time.time()
    with open(signoff_log, "w") as log:
        signoff = subprocess.Popen(shlex.split(args.signoff), stdout=log, stderr=subprocess.STDOUT)

    # Run the checks one after another meanwhile
    results = []
    for target in args.targets:
        print(f"Sign-off: running make {target}", flush=True)
        log_path = os.path.join(args.logs, f"{target}.log")
        code, seconds = run_target(args.make, target, variables, log_path)
        results.append((target, code, seconds, last_line(log_path), log_path))
        print(f"Sign-off: make {target} {'passed' if code == 0 else 'FAILED'} in {seconds:.0f} s", flush=True)

    # Wait for the verdict
    print("Sign-off: waiting for the sign-off run", flush=True)
    code = signoff.wait()
    verdicts = [match.group(0) for line in open(signoff_log, errors="replace") for match in [VERDICT.match(line.strip())] if match]
    verdict = verdicts[-1] if verdicts else "no verdict line"
    minutes = (time.time() - started) / 60

    # Summarize
    print("Sign-off: summary")
    for target, target_code, seconds, line, log_path in results:
        state = "PASS" if target_code == 0 else "FAIL"
        print(f"  {state} {target:<24} {seconds:6.0f} s  {line[:100]}")
    print(f"  {'PASS' if verdict == 'SIGNOFF PASS' and code == 0 else 'FAIL'} {'signoff':<24} {minutes * 60:6.0f} s  {verdict}")
    failed = [target for target, target_code, *_ in results if target_code]
    if failed:
        print(f"Sign-off: {len(failed)} of {len(results)} project checks failed: {', '.join(failed)}")
    print(verdict)
    return 0 if not failed and verdict == "SIGNOFF PASS" and code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
