#!/usr/bin/env python3
# ECO wiring check on a copy with one clock wire moved

import argparse
import os
import re
import subprocess
import sys


def step(message):
    print(f"eco_wiring_damaged: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Runs the ECO wiring check on a copy of the ECO DEF in which one "
                                                 "segment of the first routed clock net is moved by one track, and "
                                                 "passes only if the check fails it on that net.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--allowance", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Move the first horizontal segment of the first routed clock net up by 36 units (one M2 track)
    copy = os.path.join(args.out, "clock_moved.def")
    net = None
    clock = False
    moved = None
    inside = False
    with open(args.eco) as source, open(copy, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            if inside and moved is None:
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    net, clock = match.group(1), "USE CLOCK" in line
                segment = re.search(r"(M\d) (?:TAPER )?\( (\d+) (\d+) \) \( (\d+) \* \)", line)
                if clock and segment:
                    y = int(segment.group(3))
                    line = line.replace(f"( {segment.group(2)} {y} ) ( {segment.group(4)} * )",
                                        f"( {segment.group(2)} {y + 36} ) ( {segment.group(4)} * )", 1)
                    moved = net
                    step(f"moved a {segment.group(1)} segment of {net} from y {y} to {y + 36}")
            target.write(line)
    if moved is None:
        step("FAIL, no clock segment found to move")
        return 1
    net = moved

    # Run the check, which must fail on that net
    result = subprocess.run([sys.executable, "scripts/check_eco_wiring.py", "--start", args.start, "--eco", copy,
                             "--changed", args.changed, "--allowance", args.allowance], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"  {line}")
    os.remove(copy)
    if result.returncode == 0 or f"FAIL: clock net {net} has other wiring" not in result.stdout:
        step("FAIL, the check did not fail on the moved clock wire")
        return 1
    step("PASS, the check failed the copy on the moved clock wire, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
