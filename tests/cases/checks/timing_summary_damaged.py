#!/usr/bin/env python3
# Timing summary writer on damaged tables

import argparse
import os
import subprocess
import sys

CORNERS = ("slow", "fast")


def lose_line(lines):
    kept = [line for line in lines if not line.startswith("func\tSS\tclk_in\thold\t")]
    return kept, "func SS hold: no line for clk_in"


def miscount(lines):
    out = []
    for line in lines:
        fields = line.split("\t")
        if fields[:4] == ["capture", "SS", "clk_core", "setup"]:
            fields[4] = str(int(fields[4]) + 1)
            fields[11] = str(int(fields[11]) + 1)
            line = "\t".join(fields)
        out.append(line)
    return out, "capture SS setup: the groups hold"


def empty_with_slack(lines):
    out = []
    for line in lines:
        fields = line.split("\t")
        if fields[:4] == ["func", "SS", "scan_en", "setup"]:
            fields[5:8] = ["0.00", "0.00", "no"]
            fields[9:11] = ["scan_en", "scan_en"]
            line = "\t".join(fields)
        out.append(line)
    return out, "a group without endpoints must have no slack"


def infinite_slack(lines):
    out = []
    for line in lines:
        fields = line.split("\t")
        if fields[:4] == ["shift", "SS", "pix_in", "hold"]:
            fields[5] = "INF"
            line = "\t".join(fields)
        out.append(line)
    return out, "slack or TNS is not finite"


CASES = (("lost_line", lose_line), ("miscount", miscount), ("empty_with_slack", empty_with_slack),
         ("infinite_slack", infinite_slack))


def run_writer(folder):
    command = [sys.executable, "scripts/write_timing_summary.py", "--run", "damaged", "--out",
               os.path.join(folder, "timing_tables.rst")]
    command += [os.path.join(folder, f"timing_{corner}.tsv") for corner in CORNERS]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Runs the timing summary writer on damaged copies of a run's tables.")
    parser.add_argument("--tables", required=True, help="folder with timing_slow.tsv and timing_fast.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the run's tables
    tables = {}
    for corner in CORNERS:
        with open(os.path.join(args.tables, f"timing_{corner}.tsv")) as handle:
            tables[corner] = handle.read().splitlines()

    # Pass the tables as they are
    original = os.path.join(args.out, "original")
    os.makedirs(original, exist_ok=True)
    for corner in CORNERS:
        with open(os.path.join(original, f"timing_{corner}.tsv"), "w") as handle:
            handle.write("\n".join(tables[corner]) + "\n")
    result = run_writer(original)
    if result.returncode != 0:
        print(result.stdout, end="")
        print("timing_summary_damaged: the writer fails the run's own tables, so the test shows nothing")
        return 1
    print("timing_summary_damaged: the run's own tables pass")

    # Damage one thing at a time
    faults = 0
    for name, damage in CASES:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        expected = None
        for corner in CORNERS:
            lines, message = damage(tables[corner])
            if lines != tables[corner]:
                expected = message
            with open(os.path.join(folder, f"timing_{corner}.tsv"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        if expected is None:
            print(f"timing_summary_damaged: {name}: the tables have no line to damage")
            faults += 1
            continue
        result = run_writer(folder)
        found = [line for line in result.stdout.splitlines() if expected in line]
        if result.returncode == 0 or not found:
            print(f"timing_summary_damaged: {name}: the writer did not fail with '{expected}'")
            print(result.stdout, end="")
            faults += 1
            continue
        print(f"timing_summary_damaged: {name}: failed as it must ({found[0].strip()})")

    if faults:
        print(f"timing_summary_damaged: {faults} of {len(CASES)} damaged tables were not refused")
        return 1
    print(f"timing_summary_damaged: the writer refused all {len(CASES)} damaged tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
