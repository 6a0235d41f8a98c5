#!/usr/bin/env python3
# Hand-off SDC check on copies without a guard band

import argparse
import os
import re
import subprocess
import sys

BAND = re.compile(r"^# Guard band of ([0-9.]+) ps on the (.+) (setup|hold) budget of (-?[0-9.]+) ps$")
DELAY = re.compile(r"^(set_(?:input|output)_delay .*?(-max|-min) )(-?[0-9.]+)( \[get_ports .*\])$")
ROW = re.compile(r"^handoff_sdc: (\S+) +(\S+) +(?:(reading) the hand-off SDC|(.+?) +working )")
MISS_PS = 10.0


def bands(text):
    """[(line index of the budget, group, check, band, budget)] of every guard band in the file."""
    lines = text.splitlines()
    found = []
    for index, line in enumerate(lines):
        match = BAND.match(line)
        if not match:
            continue
        following = next((number for number in range(index + 1, len(lines)) if not lines[number].startswith("#")), None)
        if following is None or not DELAY.match(lines[following]):
            raise ValueError(f"line {index + 1}: no port budget below the guard band")
        found.append((following, match.group(2), match.group(3), float(match.group(1)), float(match.group(4))))
    return found


def set_budget(text, index, value):
    lines = text.splitlines(keepends=True)
    match = DELAY.match(lines[index].rstrip("\n"))
    lines[index] = f"{match.group(1)}{value:g}{match.group(4)}\n"
    return "".join(lines), lines[index].strip()


def row_key(line):
    match = ROW.match(line)
    if not match:
        return None
    return match.group(1), match.group(2), match.group(3) or " ".join(match.group(4).split())


def run_check(arguments, folder):
    command = [sys.executable, "scripts/check_handoff_sdc.py", "--pnr", arguments.pnr, "--layout", arguments.layout,
               "--sdc-dir", folder, "--modes", arguments.mode, "--corners", "slow fast", "--guarded",
               "--threads", arguments.threads, "--jobs", arguments.jobs, "--out", os.path.join(folder, "check")]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Runs the guarded hand-off SDC check on copies of one mode's file "
                                                 "with one guard band removed, or one band raised until an endpoint "
                                                 "misses, and passes only if each copy fails where expected")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files, MODE.sdc")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--tolerance", type=float, default=1.0, help="the check's tolerance, ps")
    parser.add_argument("--pending", help="pending list, whose row handoff-sdc-test/CASE lists a copy that the check passes")
    arguments = parser.parse_args()
    pending = {}
    if arguments.pending and os.path.exists(arguments.pending):
        with open(arguments.pending) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    listed_misses = []
    name = f"{arguments.mode}.sdc"
    with open(os.path.join(arguments.sdc_dir, name)) as handle:
        intact = handle.read()

    # Find the bands that the check must miss
    # Only a band above the check's tolerance can be seen missing. A file without one leaves the
    # check untested, which fails here.
    try:
        found = bands(intact)
    except ValueError as error:
        print(f"handoff_sdc_band_removed: {name}: {error}")
        return 1
    cases = []
    for index, group, check, band, budget in found:
        if band > arguments.tolerance:
            cases.append((f"{group}_{check}_removed".replace(" ", "_"), index, budget,
                          f"the {band:g} ps band of the {group} {check} budget removed", group, check, "more slack"))
    if not cases:
        print(f"handoff_sdc_band_removed: {name} holds no guard band above {arguments.tolerance:g} ps, "
              "so no copy can show the check missing one")
        print("handoff_sdc_band_removed: FAIL")
        return 1
    # Check the intact file
    # A damaged copy counts only where it fails a row that the intact file passes.
    folder = os.path.join(arguments.out, "intact")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(intact)
    print(f"handoff_sdc_band_removed: intact: the guarded check on {name} as written, at slow and fast")
    returncode, lines = run_check(arguments, folder)
    if returncode not in (0, 1) or not any(re.match(r"^\d+ passed, \d+ failed$", line) for line in lines):
        print(f"handoff_sdc_band_removed: intact: the check ended with {returncode} and no summary, "
              f"see {folder}/check.log")
        print("handoff_sdc_band_removed: FAIL, no comparison for the damaged copies")
        return 1
    already = {row_key(line) for line in lines if "FAIL" in line and row_key(line)}
    print(f"handoff_sdc_band_removed: intact: {len(already)} rows fail on the intact file")

    # Raise the largest band past the group's worst slack
    index, group, check, band, budget = max(found, key=lambda entry: entry[3])
    worst = [float(match.group(1)) for line in lines
             for match in [re.search(rf"^handoff_sdc: {arguments.mode} +\S+ +{re.escape(group)} +{check} +working .*"
                                     r"hand-off +\d+ ends +([-+0-9.]+) ps", line)] if match]
    if not worst:
        print(f"handoff_sdc_band_removed: intact: no worst slack of {group} {check}")
        print("handoff_sdc_band_removed: FAIL")
        return 1
    step = min(worst) + MISS_PS
    raised = budget + band + step if "-max" in intact.splitlines()[index] else budget - band - step
    cases.append((f"{group}_{check}_raised".replace(" ", "_"), index, raised,
                  f"the {group} {check} band raised by {step:.1f} ps, {MISS_PS:g} ps past the worst slack", group,
                  check, "missed"))

    failed = []
    for case_name, index, value, what, group, check, kind in cases:
        # Write the damaged copy
        folder = os.path.join(arguments.out, case_name)
        os.makedirs(folder, exist_ok=True)
        text, changed = set_budget(intact, index, value)
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        print(f"handoff_sdc_band_removed: {case_name}: {what}")
        print(f"handoff_sdc_band_removed: {case_name}: {changed[:160]}")

        # Run the check on the copy
        returncode, lines = run_check(arguments, folder)
        failures = [line for line in lines if "FAIL" in line and line.startswith(f"handoff_sdc: {arguments.mode}")]
        for line in failures:
            print(f"    {line}")
        expect = re.compile(rf"^handoff_sdc: {arguments.mode} +\S+ +{re.escape(group)} +{check} .* FAIL: .*{kind}")
        expected = [line for line in failures if expect.search(line)]
        new = [line for line in expected if row_key(line) not in already]
        key = f"handoff-sdc-test/{case_name}"
        if returncode != 1 or "handoff_sdc: FAIL" not in lines:
            print(f"handoff_sdc_band_removed: {case_name}: the check ended with {returncode} and no FAIL verdict, "
                  f"see {folder}/check.log")
            if returncode == 0 and key in pending:
                print(f"handoff_sdc_band_removed: {case_name}: MISS, listed in the pending list: {pending[key]}")
                listed_misses.append(case_name)
            else:
                failed.append(case_name)
        elif not new:
            print(f"handoff_sdc_band_removed: {case_name}: the check did not fail where expected")
            failed.append(case_name)
        elif key in pending:
            print(f"handoff_sdc_band_removed: {case_name}: the check failed where expected, so the pending row "
                  f"{key} must go")
            failed.append(case_name)
        else:
            print(f"handoff_sdc_band_removed: {case_name}: the check failed where expected, as it must")

    print(f"{len(cases) - len(failed) - len(listed_misses)} passed, {len(failed)} failed, "
          f"{len(listed_misses)} listed misses")
    if failed:
        print(f"handoff_sdc_band_removed: FAIL in {', '.join(failed)}")
        return 1
    if listed_misses:
        print(f"handoff_sdc_band_removed: PASS with listed misses in {', '.join(listed_misses)}: the check failed "
              "every other copy")
        return 0
    print("handoff_sdc_band_removed: PASS, the check failed every copy with a band removed or raised too far")
    return 0


if __name__ == "__main__":
    sys.exit(main())
