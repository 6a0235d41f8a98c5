#!/usr/bin/env python3
"""Reset reach check"""

# A reset pin clears the reset synchronizers' flops at once, so their outputs change between clock
# edges. A flop whose next state such an output reaches takes the reset on whichever edge its own
# path delivers it. That is harmless only when the reset holds the next state at a fixed value, so
# that the flop is cleared on the next edge. This check elaborates the RTL to gates, sets one reset
# pin and every flop that the pin clears to their reset values, leaves every other input and flop
# unknown, and fails on each flop, clock-gate enable and RAM input that the reset reaches while its
# value stays unknown.

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

UNKNOWN = 2
BLACKBOX_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/OR2x2_ASAP7_75t_R.v",
                   "tb/models/fakeregfile_128x64.v"]


def value_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return UNKNOWN


def value_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return UNKNOWN


def value_not(a):
    return UNKNOWN if a == UNKNOWN else 1 - a


def value_xor(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else a ^ b


def value_mux(a, b, select):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a == b else UNKNOWN


GATES = {
    "$_AND_": lambda p: value_and(p["A"], p["B"]),
    "$_OR_": lambda p: value_or(p["A"], p["B"]),
    "$_XOR_": lambda p: value_xor(p["A"], p["B"]),
    "$_XNOR_": lambda p: value_not(value_xor(p["A"], p["B"])),
    "$_NAND_": lambda p: value_not(value_and(p["A"], p["B"])),
    "$_NOR_": lambda p: value_not(value_or(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: value_and(p["A"], value_not(p["B"])),
    "$_ORNOT_": lambda p: value_or(p["A"], value_not(p["B"])),
    "$_NOT_": lambda p: value_not(p["A"]),
    "$_BUF_": lambda p: p["A"],
    "$_MUX_": lambda p: value_mux(p["A"], p["B"], p["S"]),
    "OR2x2_ASAP7_75t_R": lambda p: value_or(p["A"], p["B"]),
}
STORAGE_INPUTS = {"ICGx1_ASAP7_75t_R": ["ENA", "SE"]}
RAM = "fakeregfile_128x64"


def elaborate(files, top, work):
    """Elaborate the RTL to single-bit gates and flops with Yosys"""
    script = os.path.join(work, "elaborate.ys")
    netlist = os.path.join(work, "gates.json")
    with open(script, "w") as handle:
        handle.write("read_verilog -lib " + " ".join(BLACKBOX_MODELS) + "\n")
        handle.write("read_verilog " + " ".join(files) + "\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\nsetattr -mod -unset keep_hierarchy *\nflatten -noscopeinfo\n")
        handle.write("opt_clean\nmemory\ntechmap\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(work, "elaborate.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"elaboration failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or names[bit].startswith("$"):
                names[bit] = label
    return names


def analyse(module, resets):
    names = bit_names(module)
    gates, flops, endpoints = [], [], []
    driver = {}

    # Sort the cells
    for cell_name, cell in module["cells"].items():
        kind, pins = cell["type"], cell["connections"]
        if kind in GATES:
            gates.append((kind, pins))
            driver[pins["Y"][0]] = len(gates) - 1
        elif kind.startswith("$_DFF_"):
            flops.append((cell_name, kind, pins))
        elif kind in STORAGE_INPUTS:
            for pin in STORAGE_INPUTS[kind]:
                endpoints.append((f"clock gate {cell_name} pin {pin}", pins[pin][0]))
        elif kind == RAM:
            directions = cell.get("port_directions", {})
            for pin, bits in pins.items():
                if pin != "clk" and directions.get(pin) != "output":
                    endpoints += [(f"RAM {cell_name} pin {pin}", bit) for bit in bits]
        else:
            raise RuntimeError(f"cell {cell_name} of type {kind} has no rule")
    for cell_name, kind, pins in flops:
        if kind == "$_DFF_P_":
            endpoints.append((f"flop {names.get(pins['Q'][0], cell_name)}", pins["D"][0]))
        elif not re.fullmatch(r"\$_DFF_P[NP][01]_", kind):
            raise RuntimeError(f"flop {cell_name} of type {kind} has no rule")

    # Order the gates from inputs to outputs
    fanout = collections.defaultdict(list)
    waiting = [0] * len(gates)
    for index, (kind, pins) in enumerate(gates):
        for pin, bits in pins.items():
            if pin != "Y" and bits[0] in driver:
                fanout[driver[bits[0]]].append(index)
                waiting[index] += 1
    order = [index for index in range(len(gates)) if waiting[index] == 0]
    position = 0
    while position < len(order):
        for later in fanout[order[position]]:
            waiting[later] -= 1
            if waiting[later] == 0:
                order.append(later)
        position += 1
    if len(order) != len(gates):
        raise RuntimeError("the gates form a combinational loop")

    # Assert each reset in turn
    results = {}
    for port, active in resets:
        if port not in module["ports"]:
            raise RuntimeError(f"reset port {port} is not a port of the design")
        port_bits = module["ports"][port]["bits"]
        values = {bit: active for bit in port_bits}
        sources = set(port_bits)
        cleared = 0
        for cell_name, kind, pins in flops:
            if kind != "$_DFF_P_" and pins["R"][0] in port_bits:
                if kind[-3] != ("N" if active == 0 else "P"):
                    raise RuntimeError(f"flop {cell_name} takes {port} at the other level")
                values[pins["Q"][0]] = int(kind[-2])
                sources.add(pins["Q"][0])
                cleared += 1
        if not cleared:
            raise RuntimeError(f"no flop is cleared by {port}")

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            return values.get(bit, UNKNOWN)

        reached = set(sources)
        for index in order:
            kind, pins = gates[index]
            inputs = {pin: bits[0] for pin, bits in pins.items() if pin != "Y"}
            values[pins["Y"][0]] = GATES[kind]({pin: value(bit) for pin, bit in inputs.items()})
            if any(bit in reached for bit in inputs.values()):
                reached.add(pins["Y"][0])

        held, loose = 0, collections.Counter()
        for label, bit in endpoints:
            if bit not in reached:
                continue
            if value(bit) == UNKNOWN:
                loose[re.sub(r"\[\d+\]$", "", label)] += 1
            else:
                held += 1
        results[port] = (cleared, held, loose)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the design file FILE")
    arguments = parser.parse_args()

    if shutil.which("yosys") is None:
        print("Reset reach: FAIL, yosys is not on the path")
        return 2
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for entry in arguments.replace:
        original, copy = entry.split("=", 1)
        if original not in files:
            print(f"Reset reach: FAIL, {original} is not a design file")
            return 2
        files[files.index(original)] = copy
        print(f"Reset reach: reading {copy} in place of {original}")
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    resets = [(entry["port"], 0 if entry["active"] == "low" else 1) for entry in resets]

    # Elaborate and trace
    print(f"Reset reach: elaborating {len(files)} files of {design['top']}")
    with tempfile.TemporaryDirectory(prefix="reset_reach_") as work:
        try:
            module = elaborate(files, design["top"], work)
            results = analyse(module, resets)
        except (RuntimeError, KeyError, OSError) as error:
            print(f"Reset reach: FAIL, the check could not run: {error}")
            return 2

    # Report each reset
    failed = False
    for port, (cleared, held, loose) in results.items():
        print(f"Reset reach: {port} clears {cleared} flops at once; it reaches {held} inputs of "
              f"flops, clock gates and RAMs that it holds at a fixed value, and "
              f"{sum(loose.values())} that it does not")
        for label, count in sorted(loose.items()):
            print(f"  not held: {label} ({count} bits)")
        failed |= bool(loose)
    print("Reset reach: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
