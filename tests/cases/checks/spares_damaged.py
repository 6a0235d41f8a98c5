#!/usr/bin/env python3
# Spare items of the floorplan check on damaged layouts

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_floorplan import SPARE_ITEMS, SPARE_NAME, read_layout, read_lef_cells, read_settings, short_master

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\) ?")


def write_damaged(source, target, layout, drop_cells=(), drop_pins=(), add_pins=None):
    """Copy a DEF without some cells and pins and with some pins added to nets."""
    drop_cells = set(drop_cells)
    drop_pins = set(drop_pins)
    add_pins = add_pins or {}

    def dropped(comp, pin):
        return comp in drop_cells or (comp, pin) in drop_pins

    # Count what stays
    empty = {net for net, pins in layout["nets"].items()
             if pins and all(dropped(comp, pin) for comp, pin in pins) and net not in add_pins}
    components = len(layout["components"]) - len(drop_cells)
    nets = len(layout["nets"]) - len(empty)

    section = None
    net_lines = []
    wiring = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()

            # Rewrite the section counts
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section, line = "COMPONENTS", f"COMPONENTS {components} ;\n"
                elif stripped.startswith("NETS "):
                    section, line = "NETS", f"NETS {nets} ;\n"
                writer.write(line)
                continue
            if stripped.startswith("END " + section):
                section = None
                writer.write(line)
                continue

            # Leave out the dropped cells
            if section == "COMPONENTS":
                words = stripped.split()
                if not (words[:1] == ["-"] and words[1] in drop_cells):
                    writer.write(line)
                continue

            # Edit the connections of each net ahead of its wiring
            if stripped.startswith("- "):
                net_lines, wiring = [], False
            if not wiring:
                head, plus, tail = line.partition(" + ")
                head = CONNECTION.sub(lambda m: "" if dropped(m.group(1), m.group(2)) else m.group(0), head)
                line = head + plus + tail
                wiring = bool(plus)
            if stripped.startswith("- ") and stripped.split()[1] in add_pins:
                name = stripped.split()[1]
                added = " ".join(f"( {comp} {pin} )" for comp, pin in add_pins[name])
                line = line.replace(f"- {name} ", f"- {name} {added} ", 1)
            net_lines.append(line)
            if stripped.endswith(";"):
                name = net_lines[0].split()[1]
                if name not in empty:
                    writer.write("".join(net_lines))
                net_lines = []


def run_check(arguments, layout_path):
    command = [sys.executable, CHECK, "--def", arguments.place, "--settings", arguments.settings,
               "--spares", layout_path, "--chains", arguments.chains]
    if arguments.lef:
        command += ["--lef"] + arguments.lef
    result = subprocess.run(command, capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|WARN) (spare [a-z]+): (.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    return result.returncode, items, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Runs the spare items of the floorplan check on three damaged copies "
                                                 "of the final DEF and passes only if each fails where expected")
    parser.add_argument("--place", required=True, help="placed DEF, without spares")
    parser.add_argument("--final", required=True, help="final DEF with spares")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="*", help="cell and RAM LEF files; default the kit's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Run the check on the undamaged layout
    print(f"spares_damaged: checking the undamaged layout {arguments.final}", flush=True)
    code, items, output = run_check(arguments, arguments.final)
    for name in SPARE_ITEMS:
        state, detail = items.get(name, ("MISSING", "no line"))
        print(f"spares_damaged: undamaged: {state} {name}: {detail[:160]}", flush=True)
    if any(items.get(name, ("MISSING",))[0] != "PASS" for name in SPARE_ITEMS):
        print(output[-2000:])
        print("spares_damaged: FAIL, the undamaged layout does not pass every spare item, so the test shows nothing")
        return 1

    # Pick the cells to damage
    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(kit, "*.lef")))
    cells = read_lef_cells(lefs)
    print("spares_damaged: reading the final layout to pick the damage", flush=True)
    layout = read_layout(arguments.final)
    clusters = sorted({SPARE_NAME.match(n).group(1) for n in layout["components"] if SPARE_NAME.match(n)})
    if len(clusters) < 2:
        print(f"spares_damaged: FAIL, {len(clusters)} spare clusters in {arguments.final}")
        return 1
    removed = clusters[len(clusters) // 2]
    damaged = clusters[0]
    gate = settings["spare_cells"][0]
    stem = short_master(gate)
    floating = f"spare_c{damaged}_{stem}_0"
    driving = f"spare_c{damaged}_{stem}_1" if f"spare_c{damaged}_{stem}_1" in layout["components"] else floating
    inputs = [pin for pin, direction in cells[gate]["pins"].items()
              if direction == "INPUT" and (floating, pin) in layout["pin_net"]]
    outputs = [pin for pin, direction in cells[gate]["pins"].items() if direction == "OUTPUT"]
    signal = next((net for net, pins in layout["nets"].items()
                   if not net.startswith("spare_") and len(pins) >= 2 and all(comp != "PIN" for comp, pin in pins)), None)
    if not inputs or not outputs or signal is None:
        print(f"spares_damaged: FAIL, found no tied input or no output of {floating}, or no signal net")
        return 1

    cases = [
        {"name": "cluster_removed",
         "what": f"spare_c{removed} taken out with its pins on nets",
         "edit": {"drop_cells": [n for n in layout["components"] if n.startswith(f"spare_c{removed}_")]},
         "item": "spare clusters", "mention": f"missing spare_c{removed} "},
        {"name": "input_floating",
         "what": f"{floating} {inputs[0]} taken off its tie net",
         "edit": {"drop_pins": [(floating, inputs[0])]},
         "item": "spare inputs", "mention": f"{floating} {inputs[0]} floats"},
        {"name": "output_connected",
         "what": f"{driving} {outputs[0]} added to the signal net {signal}",
         "edit": {"add_pins": {signal: [(driving, outputs[0])]}},
         "item": "spare outputs", "mention": f"{driving} {outputs[0]} on {signal}"},
    ]

    failed = []
    for case in cases:
        # Write the damaged copy
        path = os.path.join(arguments.out, f"{case['name']}.def")
        print(f"spares_damaged: {case['name']}: {case['what']}, writing {path}", flush=True)
        write_damaged(arguments.final, path, layout, **case["edit"])

        # Run the check on it
        code, items, output = run_check(arguments, path)
        for name in SPARE_ITEMS:
            state, detail = items.get(name, ("MISSING", "no line"))
            if state != "PASS":
                print(f"spares_damaged: {case['name']}: {state} {name}: {detail[:200]}", flush=True)
        state, detail = items.get(case["item"], ("MISSING", ""))
        if code != 0 and state == "FAIL" and case["mention"] in detail:
            print(f"spares_damaged: {case['name']}: the check failed the {case['item']} item on {case['mention']}, "
                  f"as it must", flush=True)
        else:
            print(f"spares_damaged: {case['name']}: the check did not fail the {case['item']} item on "
                  f"{case['mention']} (exit {code})", flush=True)
            failed.append(case["name"])

    if failed:
        print(f"spares_damaged: FAIL, missed {', '.join(failed)}")
        return 1
    print(f"spares_damaged: PASS, the check failed all {len(cases)} damaged layouts and passed the undamaged one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
