#!/usr/bin/env python3
# Hand-off SDC check on damaged copies

import argparse
import os
import re
import subprocess
import sys

FAR_PS = 10.0
ROW = re.compile(r"^handoff_sdc: (\S+) +(\S+) +(?:(reading) the hand-off SDC|(.+?) +working )")

# Each case changes the func hand-off SDC, checks it at the corners it names, and names the line of
# the check that must fail. The first three remove or change a port budget, the third for one pixel
# bus port alone, which leaves the group's worst slack as it was. The next two make a query find
# nothing, once with a warning that stops the read and once under -quiet, and the sixth sources a
# file of the flow. The last moves every clk_core reference pin to the flop farthest from the mean
# clock arrival at both corners, at least FAR_PS, which must fail at one corner or both.
CASES = [
    {
        "name": "code_output_max",
        "corner": "fast",
        "what": "the setup budget of the code outputs deleted",
        "line": re.compile(r"^set_output_delay .* -max \S+ \[get_ports \{code_valid "),
        "change": None,
        "expect": re.compile(r"^handoff_sdc: func +fast +code outputs +setup .* FAIL: "),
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
    {
        "name": "reference_far",
        "corner": "slow fast",
        "what": f"every clk_core reference pin moved to a flop at least {FAR_PS:g} ps from the mean",
        "line": re.compile(r"^set_\w+_delay -clock clk_core -reference_pin "),
        "every": True,
        "change": "far reference",
        "expect": re.compile(r"^handoff_sdc: func +(slow|fast) +(code outputs|code_ready) +(setup|hold) .* FAIL: "),
    },
]


def far_reference(folder):
    """The clk_core flop farthest from the mean at both corners, at least FAR_PS, and its offsets."""
    offsets = {}
    for corner in ("slow", "fast"):
        means = {}
        rows = []
        with open(os.path.join(folder, f"func_{corner}_arrivals.tsv")) as handle:
            for line in handle.read().splitlines()[1:]:
                clock, role, pin, _, arrival = line.split("\t")[:5]
                if clock == "clk_core" and role == "mean":
                    means[clock] = float(arrival)
                elif clock == "clk_core" and role == "candidate":
                    rows.append((pin, float(arrival)))
        if "clk_core" not in means or not rows:
            raise ValueError(f"no clk_core arrivals at {corner} in {folder}")
        for pin, arrival in rows:
            offsets.setdefault(pin, {})[corner] = arrival - means["clk_core"]
    far = [(min(abs(value) for value in values.values()), pin, values) for pin, values in offsets.items()
           if len(values) == 2]
    if not far:
        raise ValueError("no clk_core flop has arrivals at both corners")
    nearest, pin, values = max(far)
    if nearest < FAR_PS:
        raise ValueError(f"no clk_core flop lies {FAR_PS:g} ps or more from the mean at both corners")
    return pin, values


def row_key(line):
    """Mode, corner and the row of the check that a verdict line names."""
    match = ROW.match(line)
    if not match:
        return None
    return match.group(1), match.group(2), match.group(3) or " ".join(match.group(4).split())


def run_check(arguments, folder, corners):
    command = [sys.executable, "scripts/check_handoff_sdc.py", "--pnr", arguments.pnr, "--layout", arguments.layout,
               "--sdc-dir", folder, "--modes", "func", "--corners", corners, "--threads", arguments.threads,
               "--jobs", arguments.jobs, "--out", os.path.join(folder, "check")]
    if arguments.per_corner:
        command.append("--per-corner")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def damage(text, case, change):
    lines = text.splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if case["line"].search(line)]
    if not hits or (len(hits) != 1 and not case.get("every")):
        raise ValueError(f"{len(hits)} lines match {case['line'].pattern}, not one")
    if change is None:
        removed = lines.pop(hits[0])
        return "".join(lines), f"deleted: {removed.strip()}"
    pattern, replacement = change
    for index in hits:
        changed, count = pattern.subn(replacement, lines[index])
        if count != 1:
            raise ValueError(f"line {index + 1} holds {count} matches of {pattern.pattern}, not one")
        lines[index] = changed
    note = f"{len(hits)} lines changed, such as: " if len(hits) > 1 else "changed to: "
    return "".join(lines), note + " / ".join(lines[hits[0]].strip().splitlines())


def main():
    parser = argparse.ArgumentParser(description="Runs the hand-off SDC check on copies of the func SDC with one "
                                                 "budget deleted, one name misspelt or the reference pin moved far "
                                                 "from the mean, and passes only if each fails where expected")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files, MODE.sdc")
    parser.add_argument("--arrivals", required=True, help="folder of the clock arrival tables, MODE_CORNER_arrivals.tsv")
    parser.add_argument("--per-corner", action="store_true", help="damage func_CORNER.sdc, one file per corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", default="2")
    arguments = parser.parse_args()

    # Check the intact file first
    # A damaged copy counts only where it fails a row that the intact file passes, so a row that
    # fails already can't hide a damage that the check misses.
    folder = os.path.join(arguments.out, "intact")
    os.makedirs(folder, exist_ok=True)
    names = ["func_slow.sdc", "func_fast.sdc"] if arguments.per_corner else ["func.sdc"]
    for name in names:
        with open(os.path.join(arguments.sdc_dir, name)) as handle:
            intact = handle.read()
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(intact)
    print(f"handoff_sdc_budget_removed: intact: the check on {' and '.join(names)} as written, at slow and fast")
    returncode, lines = run_check(arguments, folder, "slow fast")
    if returncode not in (0, 1) or not any(re.match(r"^\d+ passed, \d+ failed$", line) for line in lines):
        print(f"handoff_sdc_budget_removed: intact: the check ended with {returncode} and no summary, "
              f"see {folder}/check.log")
        print("handoff_sdc_budget_removed: FAIL, no comparison for the damaged copies")
        return 1
    already = {row_key(line) for line in lines if "FAIL" in line and row_key(line)}
    for line in lines:
        if "FAIL" in line and line.startswith("handoff_sdc: func"):
            print(f"    {line}")
    print(f"handoff_sdc_budget_removed: intact: {len(already)} rows fail on the intact file")

    failed = []
    for case in CASES:
        # Write the damaged copy
        folder = os.path.join(arguments.out, case["name"])
        os.makedirs(folder, exist_ok=True)
        change = case["change"]
        if change == "far reference":
            pin, offsets = far_reference(arguments.arrivals)
            print(f"handoff_sdc_budget_removed: {case['name']}: {pin} lies "
                  f"{offsets['slow']:+.3f} ps from the mean at slow and {offsets['fast']:+.3f} ps at fast")
            change = (re.compile(r"-reference_pin \[get_pins \{[^{}]*\}\]"),
                      lambda match: f"-reference_pin [get_pins {{{pin}}}]")
        names = [f"func_{corner}.sdc" for corner in case["corner"].split()] if arguments.per_corner else ["func.sdc"]
        for name in names:
            with open(os.path.join(arguments.sdc_dir, name)) as handle:
                text, note = damage(handle.read(), case, change)
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
            print(f"handoff_sdc_budget_removed: {case['name']}: {case['what']} in {name}")
            print(f"handoff_sdc_budget_removed: {case['name']}: {note[:160]}")

        # Run the check on the copy alone
        returncode, lines = run_check(arguments, folder, case["corner"])
        failures = [line for line in lines if "FAIL" in line and line.startswith("handoff_sdc: func")]
        for line in failures:
            print(f"    {line}")
        expected = [line for line in failures if case["expect"].search(line)]
        new = [line for line in expected if row_key(line) not in already]
        if returncode != 1 or "handoff_sdc: FAIL" not in lines:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check ended with {returncode} "
                  f"and no FAIL verdict, see {folder}/check.log")
            failed.append(case["name"])
        elif not expected:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check failed, but not where expected")
            failed.append(case["name"])
        elif not new:
            print(f"handoff_sdc_budget_removed: {case['name']}: the check failed where expected, but only in rows "
                  "that fail on the intact file too")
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
