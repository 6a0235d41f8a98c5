#!/usr/bin/env python3
# Hand-off SDC reference writer without a qualifying flop

import argparse
import os
import re
import shutil
import subprocess
import sys

# Each case relabels every standard-cell flop of the mode's first clock at one or both corners,
# and the writer must stop with the reason given, for the one file and for the file per corner.
CASES = [
    ("macros", "macro", "slow fast", ["--mode"], re.compile(r"has no candidate register at every corner")),
    ("clock_gates", "clock gate", "fast", ["--mode"], re.compile(r"has no candidate register at every corner")),
    ("working_gate", "clock gate", "slow", ["--mode", "--corner", "slow"],
     re.compile(r"the working reference .* is a clock gate register")),
]


def relabel(text, clock, role):
    lines = text.splitlines(keepends=True)
    count = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) > 2 and fields[0] == clock and fields[1] == "candidate":
            fields[1] = role
            lines[index] = "\t".join(fields)
            count += 1
    return "".join(lines), count


def main():
    parser = argparse.ArgumentParser(description="Runs the reference writer on arrival tables whose flops are "
                                                 "relabelled as RAM pins or clock gates, and passes only if it stops")
    parser.add_argument("--work", required=True, help="folder of MODE_CORNER.sdc and MODE_CORNER_arrivals.tsv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failed = []
    for name, role, corners, options, expect in CASES:
        # Copy the tables with the flops relabelled
        folder = os.path.join(arguments.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        clock = None
        relabelled = 0
        for corner in ("slow", "fast"):
            stem = f"{arguments.mode}_{corner}"
            shutil.copyfile(os.path.join(arguments.work, f"{stem}.sdc"), os.path.join(folder, f"{stem}.sdc"))
            with open(os.path.join(arguments.work, f"{stem}_arrivals.tsv")) as handle:
                text = handle.read()
            clock = clock or text.splitlines()[1].split("\t")[0]
            if corner in corners.split():
                text, count = relabel(text, clock, role)
                relabelled += count
            with open(os.path.join(folder, f"{stem}_arrivals.tsv"), "w") as handle:
                handle.write(text)
        print(f"handoff_sdc_no_flop: {name}: {relabelled} {clock} flops relabelled as {role} at {corners}")
        if not relabelled:
            print(f"handoff_sdc_no_flop: {name}: no flop to relabel")
            failed.append(name)
            continue

        # Run the writer, which must stop
        command = [sys.executable, "flow/handoff_sdc_reference.py", options[0], arguments.mode, *options[1:],
                   "--work", folder, "--out", os.path.join(folder, "written.sdc")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "writer.log"), "w") as handle:
            handle.write(output)
        if result.returncode == 0 or os.path.exists(os.path.join(folder, "written.sdc")):
            print(f"handoff_sdc_no_flop: {name}: the writer wrote a file, see {folder}/writer.log")
            failed.append(name)
        elif not expect.search(output):
            print(f"handoff_sdc_no_flop: {name}: the writer stopped for another reason, see {folder}/writer.log")
            failed.append(name)
        else:
            reason = next(line for line in output.splitlines() if expect.search(line))
            print(f"handoff_sdc_no_flop: {name}: stopped, as it must: {reason[:160]}")

    print(f"{len(CASES) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print(f"handoff_sdc_no_flop: FAIL in {', '.join(failed)}")
        return 1
    print("handoff_sdc_no_flop: PASS, the writer stops when no standard-cell flop of the domain qualifies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
