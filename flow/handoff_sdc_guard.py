#!/usr/bin/env python3
# Hand-off SDC guard bands

import argparse
import hashlib
import math
import os
import re
import sys

PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
RESIDUAL_HEADER = ["mode", "corner", "group", "check", "endpoints", "most_ps", "most_endpoint", "least_ps",
                   "least_endpoint"]
DELAY = re.compile(r"^(set_(input|output)_delay)\s+(.*?)\s*(\[(?:all_outputs|all_inputs|get_ports\s+(?:\{[^{}]*\}|\S+))\])$")
SIDE = {"-max": "setup", "-min": "hold"}
DIRECTION = {"set_input_delay": "input", "set_output_delay": "output"}
STEP_PS = 0.1


def read_groups(path):
    """[(group, direction, [patterns])] in file order."""
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in ("input", "output") or not fields[2].split():
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            groups.append((fields[0], fields[1], fields[2].split()))
    return groups


def read_residuals(path, mode, sdc_path):
    """{(group, check): [(corner, most, endpoint)]} of the mode, from a measurement of exactly sdc_path."""
    with open(sdc_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    measured = {}
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header_seen = False
    for number, line in enumerate(lines, start=1):
        if line.startswith("# measured "):
            words = line.split()
            if len(words) != 5 or words[3] != "sha256":
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            measured[words[2]] = words[4]
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != RESIDUAL_HEADER:
                raise ValueError(f"{path}:{number}: no header line")
            header_seen = True
            continue
        if len(fields) != len(RESIDUAL_HEADER):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        if fields[0] != mode:
            continue
        try:
            most = float(fields[5])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'") from None
        rows.setdefault((fields[2], fields[3]), []).append((fields[1], most, fields[6]))
    if not header_seen:
        raise ValueError(f"{path} has no header line")
    name = os.path.basename(sdc_path)
    if measured.get(name) != digest:
        raise ValueError(f"{path} was not measured on this {name}")
    return rows


def band_of(rows, group, check, corners):
    """The guard band in ps, the largest excess and where it was read."""
    found = {corner: (most, endpoint) for corner, most, endpoint in rows.get((group, check), [])}
    if set(found) != set(corners):
        raise ValueError(f"no measured {check} residual of {group} at {', '.join(sorted(set(corners) - set(found)))}")
    corner = max(corners, key=lambda name: found[name][0])
    most, endpoint = found[corner]
    band = math.ceil(most / STEP_PS - 1e-6) * STEP_PS if most > 0 else 0.0
    return round(band, 1), most, endpoint, corner


def split_statement(match, groups):
    """The option words and the (group, patterns) of one port delay statement."""
    command, direction, options, target = match.group(1), DIRECTION[match.group(1)], match.group(3), match.group(4)
    if target == "[all_outputs]" and direction == "output":
        parts = [(name, patterns) for name, kind, patterns in groups if kind == "output"]
        return options, parts
    if target.startswith("[all_"):
        raise ValueError(f"'{target}' in a {command} can't be split into port groups")
    body = target[len("[get_ports"):-1].strip()
    patterns = body[1:-1].split() if body.startswith("{") else [body]
    parts = []
    for pattern in patterns:
        owners = [name for name, kind, members in groups if pattern in members and kind == direction]
        if len(owners) != 1:
            raise ValueError(f"the {direction} port pattern {pattern} is in {len(owners)} port groups")
        if parts and parts[-1][0] == owners[0]:
            parts[-1][1].append(pattern)
        elif any(name == owners[0] for name, _ in parts):
            next(entry for entry in parts if entry[0] == owners[0])[1].append(pattern)
        else:
            parts.append((owners[0], [pattern]))
    return options, parts


def format_value(value):
    text = f"{value:.1f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off SDC of one mode with a guard band on each "
                                                 "port budget that counts from a reference pin")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the one file of the mode without guard bands")
    parser.add_argument("--residuals", required=True, help="excess slack of that file, from check_handoff_sdc.py")
    parser.add_argument("--groups", required=True, help="port groups, group<TAB>direction<TAB>patterns")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    mode = arguments.mode
    corners = arguments.corners.split()

    # Read the inputs
    try:
        groups = read_groups(arguments.groups)
        rows = read_residuals(arguments.residuals, mode, arguments.sdc)
        with open(arguments.sdc) as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"Hand-off SDC: {mode}: {error}")
        return 1

    # Split each referenced port budget by group and add the group's band
    output = []
    banded = 0
    try:
        for line in lines:
            match = DELAY.match(line)
            if not match or "-reference_pin" not in match.group(3):
                output.append(line)
                continue
            options, parts = split_statement(match, groups)
            sides = [word for word in options.split() if word in SIDE]
            if len(sides) != 1:
                raise ValueError(f"'{line[:100]}' has no single -max or -min")
            side = sides[0]
            check = SIDE[side]
            value_match = re.search(rf"(?<!\S){side}\s+(-?[0-9.]+)(?!\S)", options)
            budget = float(value_match.group(1))
            for group, patterns in parts:
                band, most, endpoint, corner = band_of(rows, group, check, corners)
                value = budget + band if side == "-max" else budget - band
                where = f"{endpoint}, {PROCESS.get(corner, corner)}"
                if band > 0:
                    output.append(f"# Guard band of {band:.1f} ps on the {group} {check} budget of {format_value(budget)} ps")
                    output.append(f"# With the one reference pin of this file, {endpoint} reads {most:.2f} ps more {check} "
                                  f"slack at {PROCESS.get(corner, corner)} than with the working constraints, which take "
                                  "a reference register at each corner. The budget carries the largest excess of the "
                                  f"group, rounded up to {STEP_PS:g} ps.")
                    banded += 1
                elif most < 0:
                    output.append(f"# No guard band on the {group} {check} budget, because every endpoint of the group "
                                  f"reads at least {-most:.2f} ps less slack than with the working constraints ({where})")
                else:
                    output.append(f"# No guard band on the {group} {check} budget, because no endpoint of the group "
                                  f"reads more slack than with the working constraints ({where})")
                print(f"Hand-off SDC: {mode} {group:<13} {check:<5} guard band {band:4.1f} ps, largest excess {most:+.2f} ps at {where}")
                words = options[:value_match.start(1)] + format_value(value) + options[value_match.end(1):]
                output.append(f"{match.group(1)} {words} [get_ports {{{' '.join(patterns)}}}]")
    except ValueError as error:
        print(f"Hand-off SDC: {mode}: {error}")
        return 1

    # Name the writers in the header
    if not output or not output[0].startswith("# Written by flow/handoff_sdc.tcl and flow/handoff_sdc_reference.py "):
        print(f"Hand-off SDC: {mode}: {arguments.sdc} has not the header of the one-file writer")
        return 1
    output[0] = output[0].replace("flow/handoff_sdc.tcl and flow/handoff_sdc_reference.py",
                                  "flow/handoff_sdc.tcl, flow/handoff_sdc_reference.py and flow/handoff_sdc_guard.py", 1)
    notes = [index for index, line in enumerate(output) if re.match(r"^# \w+ budgets count from ", line)]
    if not notes:
        print(f"Hand-off SDC: {mode}: {arguments.sdc} names no reference pin in its header")
        return 1
    output.insert(notes[-1] + 1, "# Port budgets that count from a reference pin carry a guard band, written above each")
    text = "\n".join(output) + "\n"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"Hand-off SDC: wrote {arguments.out}, {banded} guard bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
