#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_paths):
    # Read each master's pin directions and whether it is sequential
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        if current is None:
            match = PORT.match(line)
            if match:
                kind, width, high, low, name = match.groups()
                name = unescape(name)
                if width:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = unescape(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if line.strip() == ");":
            current = None
            continue
        match = CONNECTION.match(line)
        if not match or not match.group(2).strip():
            continue
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            bits = [unescape(bit.strip()) for bit in value.strip("{} ").split(",")]
            for index, net in enumerate(reversed(bits)):
                cells[current]["pins"][f"{pin}[{index}]"] = net
        else:
            cells[current]["pins"][pin] = unescape(value)
    return cells, ports


def is_register(master):
    return bool(re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master)) or master.startswith("fakeregfile")


def main():
    parser = argparse.ArgumentParser(description="Writes the fan-in cones of the changed registers of a netlist.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--registers", required=True, help="file with one changed register instance a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--out", required=True, help="JSON file of the cones")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    print(f"ECO cones: {len(cells)} cells and {len(ports)} port bits in {args.netlist}")

    # Index each net's driver
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            direction = directions.get(cell["master"], {}).get(pin)
            if direction is None:
                print(f"ECO cones: FAIL, no direction for {cell['master']}/{pin}")
                return 1
            if direction == "OUTPUT":
                drivers[net] = (name, pin)

    # Walk back from each changed register's data pin
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    cone_cells = []
    leaves = {}
    roots = []
    seen = set()
    for register in registers:
        cell = cells.get(register)
        if cell is None or not is_register(cell["master"]) or "D" not in cell["pins"]:
            print(f"ECO cones: FAIL, {register} is no register with a D pin in the netlist")
            return 1
        roots.append({"register": register, "pin": "D", "net": cell["pins"]["D"]})
        pending = [cell["pins"]["D"]]
        count = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                driver, pin = drivers[net]
                master = cells[driver]["master"]
                if is_register(master):
                    leaves[net] = {"kind": "cell", "name": driver, "pin": pin}
                    continue
                cone_cells.append(driver)
                count += 1
                for input_pin, input_net in cells[driver]["pins"].items():
                    if directions[master][input_pin] == "INPUT":
                        pending.append(input_net)
            elif ports.get(net) == "input":
                leaves[net] = {"kind": "port", "name": net}
            else:
                print(f"ECO cones: FAIL, net {net} in the cone of {register} has no driver")
                return 1
        print(f"ECO cones: {register}: {count} new cells in its cone")

    # Write the cones
    result = {
        "roots": roots,
        "cells": [{"name": name, "master": cells[name]["master"], "pins": cells[name]["pins"]} for name in cone_cells],
        "leaves": leaves,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)

    # Write them for the layout script too
    # Names are braced, since the layout's own Tcl has no JSON reader.
    with open(os.path.splitext(args.out)[0] + ".tcl", "w") as handle:
        handle.write("# Written by scripts/eco_cones.py\n")
        handle.write("set cone_roots {\n")
        for root in roots:
            handle.write(f"  {{{{{root['register']}}} {root['pin']} {{{root['net']}}}}}\n")
        handle.write("}\nset cone_cells {\n")
        for name in cone_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in cells[name]["pins"].items())
            handle.write(f"  {{{{{name}}} {cells[name]['master']} {{{pins}}}}}\n")
        handle.write("}\nset cone_leaves {\n")
        for net, leaf in leaves.items():
            handle.write(f"  {{{{{net}}} {leaf['kind']} {{{leaf['name']}}} {leaf.get('pin', '-')}}}\n")
        handle.write("}\n")
    print(f"ECO cones: {len(registers)} registers, {len(cone_cells)} cells, {len(leaves)} leaf nets "
          f"({sum(1 for leaf in leaves.values() if leaf['kind'] == 'cell')} from registers, "
          f"{sum(1 for leaf in leaves.values() if leaf['kind'] == 'port')} from ports), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
