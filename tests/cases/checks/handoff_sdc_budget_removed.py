#!/usr/bin/env python3
# Hand-off SDC check on damaged copies

import argparse
import os
import re
import subprocess
import sys

# Each case changes one line of a func hand-off SDC and names the line of the check that must fail.
# The first three remove or change a port budget, the third for one pixel bus port alone, which
# leaves the group's worst slack as it was. The next two make a query find nothing, once with a
# warning that stops the read and once under -quiet, and the last sources a file of the flow.
CASES = [
    {
        "name": "code_output_max",
        "corner": "slow",
        "what": "the setup budget of the code outputs deleted",
        "line": re.compile(r"^set_output_delay .* -max \S+ \[get_ports \{code_valid "),
        "change": None,
        "expect": re.compile(r"^handoff_sdc: func +slow +code outputs +setup .* FAIL: "),
    },
    {
        "name": "code_ready_min",
        "corner": "fast",
        "what": "the hold budget of code_ready deleted",
        "line": re.compile(r"^set_input_delay .* -min \S+ \[get_ports code_ready\]"),
        "change": None,
        "expect": re.compile(r"^handoff_sdc: func +fast +code_ready +hold .* FAIL: "),
    },
    {
        "name": "one_port_budget",
        "corner": "slow",
        "what": "the setup budget of pix_data[5] alone cut to 300 ps",
        "line": re.compile(r"^set_input_delay -clock clk_in -max 400 "),
        "change": (re.compile(r"^(set_input_delay -clock clk_in -max 400 .*)$", re.M),
                   r"\1\nset_input_delay -clock clk_in -max 300 [get_ports {pix_data[5]}]"),
        "expect": re.compile(r"^handoff_sdc: func +slow +pixel bus +setup .* FAIL: 1 endpoints differ"),
    },
    {
        "name": "reference_unknown",
        "corner": "slow",
        "what": "the reference pin of the code_ready setup budget misspelt",
        "line": re.compile(r"^set_input_delay .* -max \S+ \[get_ports code_ready\]"),
        "change": (re.compile(r"/CLK\}\]"), "/CLKX}]"),
        "expect": re.compile(r"^handoff_sdc: func +slow +reading the hand-off SDC: FAIL"),
    },
    {
        "name": "quiet_query",
        "corner": "slow",
        "what": "a load added on a port that does not exist, under -quiet",
        "line": re.compile(r"^set_load 4 \[all_outputs\]$"),
        "change": (re.compile(r"^(set_load 4 \[all_outputs\])$", re.M), r"\1\nset_load 4 [get_ports -quiet code_spare]"),
        "expect": re.compile(r"^handoff_sdc: func +slow +reading the hand-off SDC: FAIL"),
    },
    {
        "name": "helper_sourced",
        "corner": "slow",
        "what": "the sign-off helper sourced again, which a plain reader lacks",
        "line": re.compile(r"^set_units "),
        "change": (re.compile(r"^(set_units .*)$", re.M), r"\1\nsource /opt/signoff/sdc.tcl"),
        "expect": re.compile(r"^handoff_sdc: func +slow +reading the hand-off SDC: FAIL"),
    },
]


def damage(text, case):
    lines = text.splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if case["line"].search(line)]
    if len(hits) != 1:
        raise ValueError(f"{len(hits)} lines match {case['line'].pattern}, not one")
    index = hits[0]
    if case["change"] is None:
        removed = lines.pop(index)
        return "".join(lines), f"deleted: {removed.strip()}"
    pattern, replacement = case["change"]
    changed, count = pattern.subn(replacement, lines[index])
    if count != 1:
        raise ValueError(f"the line holds {count} matches of {pattern.pattern}, not one")
    lines[index] = changed
    return "".join(lines), f"changed to: {' / '.join(changed.strip().splitlines())}"


def main():
    parser = argparse.ArgumentParser(description="Runs the hand-off SDC check on copies of the func SDC with one "
                                                 "budget deleted or one name misspelt, and passes only if each "
                                                 "fails where expected")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", default="2")
    arguments = parser.parse_args()

    failed = []
    for case in CASES:
        # Write the damaged copy
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        name = f"func_{case['corner']}.sdc"
        with open(os.path.join(arguments.sdc_dir, name)) as handle:
            text, note = damage(handle.read(), case)
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        print(f"handoff_sdc_budget_removed: {case['name']}: {case['what']} in {name}")
        print(f"handoff_sdc_budget_removed: {case['name']}: {note[:160]}")

        # Run the check on the copy alone
        command = [sys.executable, "scripts/check_handoff_sdc.py", "--pnr", arguments.pnr, "--layout",
                   arguments.layout, "--sdc-dir", folder, "--modes", "func", "--corners", case["corner"],
                   "--threads", arguments.threads, "--jobs", arguments.jobs, "--out", os.path.join(folder, "check")]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failures = [line for line in lines if "FAIL" in line and line.startswith("handoff_sdc: func")]
        for line in failures:
            print(f"    {line}")
        expected = [line for line in failures if case["expect"].search(line)]
        if result.returncode != 1 or "handoff_sdc: FAIL" not in lines:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check ended with {result.returncode} "
                  f"and no FAIL verdict, see {folder}/check.log")
            failed.append(case["name"])
        elif not expected:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check failed, but not where expected")
            failed.append(case["name"])
        else:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check failed where expected, as it must")

    print(f"{len(CASES) - len(failed)} passed, {len(failed)} failed")
    if failed:
        print(f"handoff_sdc_budget_removed: FAIL in {', '.join(failed)}")
        return 1
    print("handoff_sdc_budget_removed: PASS, the check failed every damaged copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
