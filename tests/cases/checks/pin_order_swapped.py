#!/usr/bin/env python3
# Floorplan check on a DEF with two pins swapped

import argparse
import os
import re
import subprocess
import sys

PINS = ("pix_data[3]", "pix_data[4]")


def swap_pins(text, first, second):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    statements = text[start:end].split(";")
    places = {}
    for index, statement in enumerate(statements):
        match = re.search(r"- (\S+) \+ NET", statement)
        if match and match.group(1) in (first, second):
            place = re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", statement)
            places[match.group(1)] = (index, place.group(0))
    if len(places) != 2:
        raise ValueError(f"found {sorted(places)} of the pins {first} and {second}")
    (index_a, place_a), (index_b, place_b) = places[first], places[second]
    if place_a == place_b:
        raise ValueError(f"{first} and {second} stand at the same place")
    statements[index_a] = statements[index_a].replace(place_a, place_b)
    statements[index_b] = statements[index_b].replace(place_b, place_a)
    return text[:start] + ";".join(statements) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on a copy of a DEF with two pins swapped.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Swap two neighbouring pins
    os.makedirs(args.out, exist_ok=True)
    swapped = os.path.join(args.out, "pins_swapped.def")
    with open(args.def_file) as handle:
        text = handle.read()
    with open(swapped, "w") as handle:
        handle.write(swap_pins(text, *PINS))
    print(f"pin_order_swapped: wrote {swapped} with {PINS[0]} and {PINS[1]} swapped")

    # Run the check on the original and on the copy
    command = [sys.executable, "scripts/check_floorplan.py", "--settings", args.settings, "--frozen",
               "--pin-order", args.pin_order, "--def"]
    good = subprocess.run(command + [args.def_file], capture_output=True, text=True)
    bad = subprocess.run(command + [swapped], capture_output=True, text=True)
    good_order = [line for line in good.stdout.splitlines() if line.startswith(("PASS pin order", "FAIL pin order"))]
    failures = [line for line in bad.stdout.splitlines() if line.startswith("FAIL ")]
    print("pin_order_swapped: original DEF: " + (good_order[0] if good_order else "no pin order line"))
    for line in failures:
        print("pin_order_swapped: swapped DEF: " + line)
    if not good_order or not good_order[0].startswith("PASS"):
        print("pin_order_swapped: the original DEF does not pass the pin order, so the test shows nothing")
        return 1
    if bad.returncode == 0 or len(failures) != 1 or not failures[0].startswith("FAIL pin order: 2 pins differ"):
        print("pin_order_swapped: the check did not fail the swapped pins, and only them")
        return 1
    print("pin_order_swapped: the floorplan check failed the swapped pins, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
