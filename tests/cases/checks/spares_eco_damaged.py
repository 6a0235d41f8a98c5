#!/usr/bin/env python3
# Spare items of the ECO layout on damaged copies

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, HERE)

from check_floorplan import SPARE_ITEMS, SPARE_NAME, USED_ITEM, read_layout, read_lef_cells
from spares_damaged import write_damaged
from write_spare_list import read_used_spares

ITEMS = SPARE_ITEMS + (USED_ITEM,)


def report(message):
    print(f"spares_eco_damaged: {message}", flush=True)


def run_check(arguments, layout_path, used_path):
    command = [sys.executable, CHECK, "--def", arguments.place, "--settings", arguments.settings,
               "--spares", layout_path, "--chains", arguments.chains, "--used-spares", used_path]
    if arguments.lef:
        command += ["--lef"] + arguments.lef
    result = subprocess.run(command, capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|WARN) (spare [a-z]+): (.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    return result.returncode, items, result.stdout + result.stderr


def driver_master(layout, cells, net):
    for comp, pin in layout["nets"].get(net, []):
        if comp != "PIN" and cells[layout["components"][comp]["master"]]["pins"].get(pin) == "OUTPUT":
            return layout["components"][comp]["master"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Runs the spare items of the floorplan check with the used-spare "
                                                 "list on two damaged copies of the ECO layout and passes only if "
                                                 "each fails where expected and the undamaged layout passes")
    parser.add_argument("--place", required=True, help="placed DEF of the released layout")
    parser.add_argument("--final", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="*", help="cell and RAM LEF files; default the kit's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Run the check on the undamaged layout
    report(f"checking the undamaged layout {arguments.final} with {arguments.used}")
    code, items, output = run_check(arguments, arguments.final, arguments.used)
    for name in ITEMS:
        state, detail = items.get(name, ("MISSING", "no line"))
        report(f"undamaged: {state} {name}: {detail[:160]}")
    if code != 0 or any(items.get(name, ("MISSING",))[0] != "PASS" for name in ITEMS):
        print(output[-2000:])
        report(f"FAIL, the undamaged layout does not pass every spare item (exit {code}), so the test shows nothing")
        return 1

    # Find a listed input of a used spare on its signal net
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    cells = read_lef_cells(arguments.lef or sorted(glob.glob(os.path.join(kit, "*.lef"))))
    report("reading the ECO layout to pick the damage")
    layout = read_layout(arguments.final)
    entries = read_used_spares(arguments.used)
    listed = None
    for entry in sorted(entries, key=lambda found: found["instance"]):
        name = entry["instance"]
        inputs = [pin for pin in entry["pins"]
                  if cells[entry["cell"]]["pins"].get(pin) == "INPUT" and (name, pin) in layout["pin_net"]]
        if inputs:
            listed = (name, inputs[0], layout["pin_net"][(name, inputs[0])])
            break
    if listed is None:
        report(f"FAIL, {arguments.used} lists no input pin of a used spare that is on a net")
        return 1
    cluster = SPARE_NAME.match(listed[0]).group(1)

    # Find an unused gate of the same cluster with a tied input, and the cluster's lightest tie net
    used = {entry["instance"] for entry in entries}
    members = sorted(name for name in layout["components"] if name.startswith(f"spare_c{cluster}_"))
    ties = [name for name in members if layout["components"][name]["master"].startswith("TIE")]
    tie_nets = sorted({layout["pin_net"][(name, pin)] for name in ties
                       for pin, way in cells[layout["components"][name]["master"]]["pins"].items()
                       if way == "OUTPUT" and (name, pin) in layout["pin_net"]},
                      key=lambda net: (len(layout["nets"][net]), net))
    unused = None
    for name in members:
        master = layout["components"][name]["master"]
        if name in used or master.startswith(("TIE", "SDF")):
            continue
        tied = [pin for pin, way in cells[master]["pins"].items()
                if way == "INPUT" and layout["pin_net"].get((name, pin)) in tie_nets]
        if tied:
            unused = (name, tied[0], layout["pin_net"][(name, tied[0])])
            break
    if unused is None or not tie_nets:
        report(f"FAIL, spare_c{cluster} has no unused gate with a tied input or no tie net")
        return 1
    source = driver_master(layout, cells, listed[2])
    if source is None or source.startswith("TIE"):
        report(f"FAIL, {listed[0]} {listed[1]} is on {listed[2]}, which no cell but a tie drives")
        return 1

    cases = [
        {"name": "unlisted_connected",
         "what": f"{unused[0]} {unused[1]}, which the list does not name, taken off {unused[2]} onto {listed[2]}",
         "edit": {"drop_pins": [unused[:2]], "add_pins": {listed[2]: [unused[:2]]}},
         "mention": f"{unused[0]} {unused[1]} on {listed[2]} driven by"},
        {"name": "listed_tied",
         "what": f"the listed {listed[0]} {listed[1]} taken off {listed[2]} back onto the tie net {tie_nets[0]}",
         "edit": {"drop_pins": [listed[:2]], "add_pins": {tie_nets[0]: [listed[:2]]}},
         "mention": f"{listed[0]} {listed[1]} is listed but stays on the tie net {tie_nets[0]}"},
    ]

    failed = []
    written = []
    for case in cases:
        # Write the damaged copy and its list
        path = os.path.join(arguments.out, f"{case['name']}.def")
        used_path = os.path.join(arguments.out, f"{case['name']}_used_spares.txt")
        report(f"{case['name']}: {case['what']}, writing {path}")
        write_damaged(arguments.final, path, layout, **case["edit"])
        shutil.copyfile(arguments.used, used_path)
        written.append(path)

        # Run the check on it
        code, items, output = run_check(arguments, path, used_path)
        for name in ITEMS:
            state, detail = items.get(name, ("MISSING", "no line"))
            if state != "PASS":
                report(f"{case['name']}: {state} {name}: {detail[:240]}")
        state, detail = items.get("spare inputs", ("MISSING", ""))
        if code != 0 and state == "FAIL" and case["mention"] in detail:
            report(f"{case['name']}: the spare inputs item failed on '{case['mention']}', as it must")
        else:
            report(f"{case['name']}: the spare inputs item did not fail on '{case['mention']}' (exit {code})")
            failed.append(case["name"])

    if failed:
        report(f"FAIL, missed {', '.join(failed)}; the damaged copies stay in {arguments.out}")
        return 1
    for path in written:
        os.remove(path)
    report("PASS, the check failed both damaged copies and passed the undamaged ECO layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
