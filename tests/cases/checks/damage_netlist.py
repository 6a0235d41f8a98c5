#!/usr/bin/env python3
# Netlist copy with one gate changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one AND gate of the merger turned into an OR gate")
    parser.add_argument("source", help="netlist")
    parser.add_argument("copy", help="where the damaged copy goes")
    parser.add_argument("--prefix", default="u_merger", help="instance name prefix of the gate to change")
    arguments = parser.parse_args()

    # Swap the first matching gate, which has the same pins in both forms
    text = open(arguments.source).read()
    pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+\\?" + re.escape(arguments.prefix) + r"\S*)", re.M)
    match = pattern.search(text)
    if match is None:
        print(f"damage_netlist: no AND2x2 gate under {arguments.prefix} in {arguments.source}")
        return 1
    damaged = text[:match.start()] + f"{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}" + \
        text[match.end():]
    with open(arguments.copy, "w") as handle:
        handle.write(damaged)
    print(f"damage_netlist: {match.group(3).strip()} is now an OR gate in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
