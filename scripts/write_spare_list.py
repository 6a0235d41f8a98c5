#!/usr/bin/env python3
# Spare-cell list from a DEF

import argparse
import glob
import os
import re
import sys
import time

SPARE_NAME = re.compile(r"(spare_c(\d+))_\S+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DOMAIN_PORTS = ("clk_in", "clk_core")
HEADER = ("instance", "cell", "x_um", "y_um", "orient", "cluster", "clock")
USED_HEADER = ("instance", "cell", "pins", "role")


class SpareListError(Exception):
    pass


def report(message):
    print(f"Spare list: {message}", flush=True)


class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []
        self.clock_inputs = []

    def is_register(self):
        return bool(self.clock_inputs) and not self.name.startswith("ICG")

    def is_clock_gate(self):
        return bool(self.clock_inputs) and self.name.startswith("ICG")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        direction = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                            if use == "CLOCK":
                                master.clock_inputs.append(pin)
                        elif direction in ("OUTPUT", "INOUT"):
                            master.outputs.append(pin)
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
    return masters


class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.input_ports = set()
        self.pin_net = {}
        self.net_pins = {}


def statements(lines, end):
    # Join a section's lines into statements that end in a semicolon
    text = ""
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                raise SpareListError(f"unfinished statement before '{end}': {text[:80]}")
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise SpareListError(f"no '{end}' line")


def read_components(design, lines):
    for statement in statements(lines, "END COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise SpareListError(f"unparsed component: {statement[:80]}")
        found = PLACEMENT.search(statement)
        placement = (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None
        design.components[words[1]] = (words[2], placement)


def read_pins(design, lines):
    for statement in statements(lines, "END PINS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise SpareListError(f"unparsed pin: {statement[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if direction is None:
            raise SpareListError(f"pin {words[1]} has no direction")
        if direction.group(1) == "INPUT":
            design.input_ports.add(words[1])


def read_nets(design, lines):
    # Take each net's connections and skip its routing
    # The connections end at the first '+' of the statement, and a long net carries them on several lines.
    name = None
    connecting = False
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END NETS"):
            if name is not None:
                raise SpareListError(f"net {name} has no closing semicolon")
            return
        if text.startswith("- "):
            if name is not None:
                raise SpareListError(f"net {name} has no closing semicolon")
            words = text.split(None, 2)
            name = words[1]
            design.net_pins[name] = []
            text = words[2] if len(words) > 2 else ""
            connecting = True
        elif name is None:
            raise SpareListError(f"unparsed line between nets: {text[:80]}")
        if connecting:
            head, plus, _ = text.partition("+")
            head = head.rstrip().removesuffix(";")
            for instance, pin in CONNECTION.findall(head):
                pins = design.net_pins[name]
                pins.append((instance, pin))
                design.pin_net[(instance, pin)] = name
            if CONNECTION.sub("", head).strip():
                raise SpareListError(f"unparsed connections of net {name}: {head[:80]}")
            connecting = not plus and not text.endswith(";")
        elif not (text.startswith("+") or text.startswith("NEW") or text.startswith("(")):
            raise SpareListError(f"unparsed line in net {name}: {text[:80]}")
        if text.endswith(";"):
            name = None
    raise SpareListError("no 'END NETS' line")


def read_def(path):
    design = Design()
    sections = set()
    with open(path, encoding="ascii", errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "COMPONENTS":
                read_components(design, lines)
                sections.add("COMPONENTS")
            elif words[0] == "PINS":
                read_pins(design, lines)
                sections.add("PINS")
            elif words[0] == "NETS":
                read_nets(design, lines)
                sections.add("NETS")
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if design.units is None or missing:
        raise SpareListError(f"{path} has no {' or '.join(sorted(missing) or ['UNITS'])} section")
    return design


def drivers_of(design, masters, net):
    drivers = []
    for instance, pin in design.net_pins[net]:
        if instance == "PIN":
            if pin in design.input_ports:
                drivers.append((instance, pin))
        elif instance not in design.components:
            raise SpareListError(f"net {net} connects {instance}, which is no component")
        elif pin in masters[design.components[instance][0]].outputs:
            drivers.append((instance, pin))
    return drivers


def trace_clock(design, masters, instance, clock_pin):
    # Walk back from a clock pin to the input ports
    # Buffers, inverters and the merge of the gated clocks pass every input, a clock gate passes its
    # clock input alone, and a register, RAM or tie cell ends the walk.
    ports = set()
    ends = []
    seen = set()
    pending = [(instance, clock_pin)]
    while pending:
        sink = pending.pop()
        net = design.pin_net.get(sink)
        if net is None:
            ends.append(f"{sink[0]}/{sink[1]} is on no net")
            continue
        if net in seen:
            continue
        seen.add(net)
        drivers = drivers_of(design, masters, net)
        if not drivers:
            ends.append(f"net {net} has no driver")
            continue
        if len(drivers) > 1:
            raise SpareListError(f"net {net} has {len(drivers)} drivers: "
                                 + ", ".join(f"{i}/{p}" for i, p in drivers))
        driver, pin = drivers[0]
        if driver == "PIN":
            ports.add(pin)
            continue
        master = masters[design.components[driver][0]]
        if master.block or master.is_register() or not master.inputs:
            ends.append(f"net {net} is driven by {driver} ({master.name})")
            continue
        follow = master.clock_inputs if master.is_clock_gate() else master.inputs
        pending += [(driver, name) for name in follow]
    return ports, ends


def read_used_spares(path):
    # Read the ECO's list of used spares
    # The role is the last column and may hold spaces.
    entries = []
    header = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 3)
            if not header:
                if tuple(words) != USED_HEADER:
                    raise ValueError(f"{path}:{number}: the header is not '{' '.join(USED_HEADER)}'")
                header = True
                continue
            if len(words) < len(USED_HEADER):
                raise ValueError(f"{path}:{number}: fewer than {len(USED_HEADER)} columns: {text[:80]}")
            pins = words[2].split(",")
            if "" in pins or len(set(pins)) != len(pins):
                raise ValueError(f"{path}:{number}: empty or repeated pin in {words[2]}")
            entries.append({"line": number, "instance": words[0], "cell": words[1], "pins": pins, "role": words[3]})
    if not header:
        raise ValueError(f"{path}: no header line")
    return entries


def used_spare_faults(entries, spare_masters, connectable):
    # Hold each entry to a spare of the layout, its cell and the pins that an ECO can connect
    faults = []
    seen = set()
    for entry in entries:
        name, cell = entry["instance"], entry["cell"]
        where = f"line {entry['line']}"
        if name in seen:
            faults.append(f"{where}: {name} is listed twice")
        seen.add(name)
        master = spare_masters.get(name)
        if master is None:
            faults.append(f"{where}: {name} is no spare cell of the layout")
        elif master != cell:
            faults.append(f"{where}: {name} is {master}, not {cell}")
        else:
            lacking = [pin for pin in entry["pins"] if pin not in connectable(master)]
            if lacking:
                faults.append(f"{where}: {cell} has no pin {', '.join(lacking)} that the ECO can connect")
    return faults


def spare_rows(design, masters):
    rows = []
    for name, (master_name, placement) in design.components.items():
        found = SPARE_NAME.fullmatch(name)
        if not found:
            continue
        if master_name not in masters:
            raise SpareListError(f"{name}: no LEF view of {master_name}")
        if placement is None:
            raise SpareListError(f"{name} is not placed")
        rows.append((int(found.group(2)), name, master_name, placement, found.group(1)))
    rows.sort()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a DEF with their places and the clock "
                                                 "domain of each spare flop.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files, every one of which is read")
    parser.add_argument("--used-spares", metavar="LIST", help="the ECO's list of used spares, which adds a column used")
    args = parser.parse_args()
    start = time.time()

    try:
        # Read the kit's pins
        lef_paths = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not lef_paths:
            raise SpareListError(f"no LEF file in {args.lef_dir}")
        masters = read_lefs(lef_paths)
        report(f"read {len(masters)} cell views from {len(lef_paths)} LEF files")

        # Read the layout
        design = read_def(args.def_path)
        report(f"read {len(design.components)} components and {len(design.net_pins)} nets of {args.def_path} "
               f"in {time.time() - start:.1f} s")
        unknown = {master for master, _ in design.components.values() if master not in masters}
        if unknown:
            raise SpareListError(f"no LEF view of {', '.join(sorted(unknown)[:5])}")

        # Find the spares
        spares = spare_rows(design, masters)
        if not spares:
            raise SpareListError(f"no spare cell in {args.def_path}")
        clusters = {cluster for *_, cluster in spares}
        area = sum(masters[master].width * masters[master].height for _, _, master, _, _ in spares)
        report(f"{len(spares)} spare cells in {len(clusters)} clusters, {area:.1f} um2")

        # Trace each spare flop's clock
        faults = []
        domains = {}
        for _, name, master_name, _, _ in spares:
            master = masters[master_name]
            if not master.is_register():
                continue
            ports, ends = trace_clock(design, masters, name, master.clock_inputs[0])
            reached = sorted(ports.intersection(DOMAIN_PORTS))
            if len(reached) == 1:
                domains[name] = reached[0]
            elif reached:
                faults.append(f"{name}: the clock reaches both {' and '.join(reached)}")
            else:
                faults.append(f"{name}: the clock reaches no clock port ({'; '.join(ends[:3]) or 'no driver found'})")
        for fault in faults:
            report(fault)
        if faults:
            raise SpareListError(f"{len(faults)} of {len(faults) + len(domains)} spare flops have no single clock "
                                 f"domain")
        counts = ", ".join(f"{sum(1 for d in domains.values() if d == port)} on {port}" for port in DOMAIN_PORTS)
        report(f"{len(domains)} spare flops traced to their clock ports: {counts}")

        # Mark the used spares
        header = HEADER
        roles = None
        if args.used_spares:
            try:
                entries = read_used_spares(args.used_spares)
            except ValueError as error:
                raise SpareListError(str(error))
            spare_masters = {name: master_name for _, name, master_name, _, _ in spares}

            def connectable(master_name):
                master = masters[master_name]
                return set(master.outputs) | (set(master.inputs) - set(master.clock_inputs))

            faults = used_spare_faults(entries, spare_masters, connectable)
            for fault in faults:
                report(f"{args.used_spares} {fault}")
            if faults:
                raise SpareListError(f"{len(faults)} faults in the used spares of {args.used_spares}")
            roles = {entry["instance"]: entry["role"] for entry in entries}
            header = HEADER + ("used",)
            report(f"{len(roles)} used spares marked from {args.used_spares}")

        # Write the table
        # The role of a used spare may hold spaces, so it goes last.
        lines = []
        for _, name, master_name, (x, y, orient), cluster in spares:
            row = (name, master_name, f"{x / design.units:.3f}", f"{y / design.units:.3f}", orient, cluster,
                   domains.get(name, "-"))
            lines.append(row if roles is None else row + (roles.get(name, "-"),))
        widths = [max(len(row[index]) for row in lines + [header]) for index in range(len(header))]
        temporary = args.out + ".new"
        with open(temporary, "w") as out:
            for row in [header] + lines:
                out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        os.replace(temporary, args.out)
    except (SpareListError, OSError) as error:
        report(f"FAIL: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    report(f"wrote {len(lines)} rows to {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
