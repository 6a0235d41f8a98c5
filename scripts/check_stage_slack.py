#!/usr/bin/env python3
# Stage slack check

import argparse
import re
import sys

LINE = re.compile(r"^Report: (\S+)\s+(\S+)\s+(\S+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+(\d+) failing\s*$")


def pending_keys(path):
    keys = []
    try:
        with open(path) as file:
            for line in file:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, mode, check):
    item = f"erinite:slack:{check}/{mode}/"
    return any(key in ("erinite:slack", "erinite:slack:*") or key.startswith(item) for key in keys)


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack in a stage's final reports unless the pending list names it")
    parser.add_argument("log", help="stage log with 'Report:' lines")
    parser.add_argument("--stage", required=True, help="stage name in the report lines, such as eco")
    parser.add_argument("--pending", default="signoff/pending", help="pending list")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    rows = []
    with open(args.log) as file:
        for line in file:
            match = LINE.match(line)
            if match and match.group(1) == args.stage:
                rows.append(match.groups())
    if not rows:
        print(f"slack: no '{args.stage}' report lines in {args.log}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for stage, mode, group, check, wns, tns, count in rows:
        slack = float(wns)
        if slack >= 0:
            state = "pass"
            passed += 1
        elif listed(keys, mode, check):
            state = "open, listed in the pending list"
            passed += 1
        else:
            state = "FAIL"
            failed += 1
        print(f"slack: {mode:8s} {group:13s} {check:5s} WNS {slack:8.1f} ps, {count} failing: {state}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
