#!/usr/bin/env python3
# Floorplan target check

import argparse
import glob
import math
import os
import re
import sys

from write_pin_order import pin_rows, read_order
from write_spare_list import read_used_spares, used_spare_faults

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
RAIL_LAYERS = {"M1", "M2"}
STRAP_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    ("west", ["clk_in", "rst_in_n", "pix_*"]),
    ("east", ["code_*"]),
    ("south", ["clk_core", "clk_scan", "rst_core_n", "test_*", "scan_*"]),
]
SOUTH_TEST_LAYER = "M5"
# RAM orientations of a pair, west then east. The north row is mirrored about x, so that the
# clock pins at the RAM's top end face the core rows.
SOUTH_PAIR = ("FN", "N")
NORTH_PAIR = ("S", "FS")
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
ASPECT_TOLERANCE = 0.01
UTILIZATION_UNFROZEN = (55.0, 70.0)
# A pin may stand this far from its committed offset, which is written to 1 nm.
PIN_TOLERANCE = 0.0015
# A special wire longer than this off M1, M2, M8 and M9 is a strap, not a via stack's patch.
STRAP_LENGTH = 2.0

# Spare cells
SPARE_NAME = re.compile(r"spare_c(\d+)_(\S+)_(\d+)$")
SPARE_PORTS = ("clk_in", "clk_core")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
INGRESS_PREFIXES = ("SDFH", "DFF")
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
TREE_PREFIXES = ("BUF", "INV", "CKINV", "HB")
SPARE_SHARE = (1.0, 2.0)
SAMPLE_STEP = 1.0
SPARE_ITEMS = ("spare clusters", "spare mix", "spare inputs", "spare outputs", "spare chains", "spare clocks",
               "spare distance", "spare area")
USED_ITEM = "spare use"
TIE_PREFIX = "TIE"


def read_settings(path):
    settings = {}
    lines = iter(open(path))
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)

        # Join a brace list that runs over several lines
        while value.startswith("{") and value.count("{") > value.count("}"):
            following = next(lines, None)
            if following is None:
                raise ValueError(f"{path}: the list of {match.group(1)} has no closing brace")
            value += " " + following.strip()
        if "[" in value or "$" in value:
            continue
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "special": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                design["components"].append({
                    "name": match.group(1), "master": match.group(2),
                    "x": int(match.group(3)), "y": int(match.group(4)), "orient": match.group(5)})
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            pin = {"layer": layer.group(1) if layer else None, "rect": None}
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                pin["rect"] = (x + int(layer.group(2)), y + int(layer.group(3)),
                               x + int(layer.group(4)), y + int(layer.group(5)))
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            match = re.match(r"- PLACEMENT (.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["blockages"].append({
                    "soft": "SOFT" in match.group(1) or "PARTIAL" in match.group(1),
                    "rect": tuple(int(match.group(i)) for i in range(2, 6))})
        elif section == "SPECIALNETS":
            for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                design["special"].append((wire.group(1), int(wire.group(2)), abs(x2 - x1) + abs(y2 - y1)))
    return design


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                cells[macro] = {"size": None, "pins": {}, "block": False}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and len(words) >= 2 and pin is None:
                cells[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                cells[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = pin = None
    return cells


def read_layout(path):
    layout = {"path": path, "dbu": None, "rows": [], "components": {}, "ports": {}, "blockages": [],
              "nets": {}, "pin_net": {}, "sections": set(), "unparsed": []}
    section = None
    statement = ""
    net = None
    wiring = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()

            # Read the header and find the sections
            if section is None:
                words = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(words[3])
                elif words[:1] == ["ROW"]:
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                    if not match:
                        layout["unparsed"].append(stripped)
                        continue
                    x, y, across, up, step_x, step_y = (int(v) for v in match.groups())
                    for index in range(up):
                        layout["rows"].append((y + index * step_y, x, x + across * step_x))
                elif words[:1] and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                layout["sections"].add(section)
                section = None
                continue
            if section == "SPECIALNETS":
                continue

            # Take the connections of a net up to its first keyword
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    layout["nets"][net] = []
                    rest = words[2] if len(words) > 2 else ""
                    wiring = False
                else:
                    rest = stripped
                if net is not None and not wiring:
                    head, plus, _ = (" " + rest).partition(" + ")
                    for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        layout["nets"][net].append((comp, pin))
                        key = ("PIN", pin) if comp == "PIN" else (comp, pin)
                        layout["pin_net"][key] = net
                    wiring = bool(plus)
                if stripped.endswith(";"):
                    net = None
                elif net is None:
                    layout["unparsed"].append(stripped)
                continue

            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not match:
                    layout["unparsed"].append(text)
                    continue
                layout["components"][match.group(1)] = {
                    "master": match.group(2),
                    "x": int(place.group(1)) if place else None,
                    "y": int(place.group(2)) if place else None,
                    "orient": place.group(3) if place else None}
            elif section == "PINS":
                match = re.match(r"- (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if not match:
                    layout["unparsed"].append(text)
                    continue
                layout["ports"][match.group(1)] = direction.group(1) if direction else None
            elif section == "BLOCKAGES":
                match = re.match(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    layout["blockages"].append(tuple(int(v) for v in match.groups()))
    return layout


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if line[0] in " \t" and chains and len(words) == 1:
            chains[-1]["flops"].append(words[0])
        elif words[0] == "chain" and len(words) == 6 and words[3].isdigit():
            chains.append({"number": words[1], "domain": words[2], "length": int(words[3]),
                           "scan_in": words[4], "scan_out": words[5], "flops": []})
        else:
            raise ValueError(f"{path}:{number}: not a chain line nor a flop: {line.strip()}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops, "
                             f"its line gives {chain['length']}")
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def pairs(values):
    if len(values) % 2:
        raise ValueError(f"odd list of master count pairs: {' '.join(values)}")
    return {values[i]: int(values[i + 1]) for i in range(0, len(values), 2)}


def listed_pins(pins):
    return ", ".join(f"{comp} {pin}" for comp, pin in pins) or "nothing"


def short_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def cell_box(component, cells, dbu):
    width, height = (round(v * dbu) for v in cells[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def core_box(rows):
    return (min(r[1] for r in rows), min(r[0] for r in rows), max(r[2] for r in rows), max(r[0] for r in rows))


def row_height(rows, default):
    heights = sorted({b - a for a, b in zip(sorted({r[0] for r in rows}), sorted({r[0] for r in rows})[1:])})
    return heights[0] if heights else default


def ram_boxes(layout, cells, ram, halo):
    boxes = []
    for component in layout["components"].values():
        if component["master"] == ram:
            x0, y0, x1, y1 = cell_box(component, cells, layout["dbu"])
            boxes.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    return boxes


def spare_grid(layout, cells, settings, dbu):
    rows = layout["rows"]
    height = row_height(rows, round(float(settings["row_height"]) * dbu))
    xlo, ylo, xhi, yhi = core_box(rows)
    yhi += height
    pitch = float(settings["spare_pitch"]) * dbu
    half_width = float(settings["spare_cluster_width"]) * dbu / 2
    span = int(settings["spare_cluster_rows"])
    segments = {}
    for y, x0, x1 in rows:
        segments.setdefault(y, []).append((x0, x1))
    halo = float(settings["ram_halo"]) * dbu
    keep_outs = ram_boxes(layout, cells, settings["ram_master"], halo) + layout["blockages"]

    # Join abutting row segments
    spans = {}
    for y, parts in segments.items():
        joined = []
        for a, b in sorted(parts):
            if joined and a <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], b)
            else:
                joined.append([a, b])
        spans[y] = joined

    def covers(y, x0, x1):
        return any(a <= x0 and b >= x1 for a, b in spans.get(y, []))

    counts = []
    points = []
    for low, high in ((xlo, xhi), (ylo, yhi)):
        count = int((high - low) // pitch)
        counts.append(count)
        points.append([low + (high - low - count * pitch) / 2 + (i + 0.5) * pitch for i in range(count)])
    kept = []
    for y in points[1]:
        for x in points[0]:
            home = [r for r in spans if r <= y < r + height]
            if not home:
                continue
            box_rows = [home[0] + (k - (span - 1) // 2) * height for k in range(span)]
            box = (x - half_width, box_rows[0], x + half_width, box_rows[-1] + height)
            if not all(covers(r, box[0], box[2]) for r in box_rows):
                continue
            if any(overlaps(box, keep_out) for keep_out in keep_outs):
                continue
            kept.append((x, y))
    kept.sort(key=lambda p: (p[1], p[0]))
    return kept, counts


def clock_reach(layout, cells, port):
    start = layout["pin_net"].get(("PIN", port))
    if start is None:
        return None
    reached = {start}
    queue = [start]
    while queue:
        for comp, pin in layout["nets"][queue.pop()]:
            if comp == "PIN":
                continue
            master = layout["components"][comp]["master"]
            cell = cells[master]
            if master.startswith("ICG"):
                outputs = ["GCLK"] if pin == "CLK" else []
            elif cell["block"] or master.startswith(SEQUENTIAL_PREFIXES) or cell["pins"].get(pin) != "INPUT":
                outputs = []
            else:
                outputs = [name for name, direction in cell["pins"].items() if direction == "OUTPUT"]
            for output in outputs:
                following = layout["pin_net"].get((comp, output))
                if following is not None and following not in reached:
                    reached.add(following)
                    queue.append(following)
    return reached


def ingress_region(layout, cells):
    reached = clock_reach(layout, cells, "clk_in")
    if reached is None:
        return None, 0

    # Leave out the flops on the port net itself
    # They belong to the clock controller, which stands ahead of the domain root and far from the
    # ingress logic, and the clock tree stage moves it.
    reached.discard(layout["pin_net"][("PIN", "clk_in")])
    boxes = [cell_box(c, cells, layout["dbu"]) for name, c in layout["components"].items()
             if c["master"].startswith(INGRESS_PREFIXES) and not name.startswith("spare_")
             and layout["pin_net"].get((name, "CLK")) in reached]
    if not boxes:
        return None, 0
    region = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return region, len(boxes)


def nearest_distances(points, centres, bucket):
    grid = {}
    for centre in centres:
        grid.setdefault((int(centre[0] // bucket), int(centre[1] // bucket)), []).append(centre)
    columns = [i for i, j in grid]
    rows = [j for i, j in grid]
    for point in points:
        column, row = int(point[0] // bucket), int(point[1] // bucket)
        rings = max(column - min(columns), max(columns) - column, row - min(rows), max(rows) - row)
        best = None
        for ring in range(rings + 1):
            if best is not None and (ring - 1) * bucket > best[0]:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for centre in grid.get((i, j), ()):
                        distance = math.hypot(point[0] - centre[0], point[1] - centre[1])
                        if best is None or distance < best[0]:
                            best = (distance, centre)
        yield point, best


def spare_faults(faults, word="faults"):
    if not faults:
        return ""
    label = word[:-1] if len(faults) == 1 and word.endswith("s") else word
    return f", {len(faults)} {label}: {'; '.join(faults[:4])}"


class SpareCheck:
    def __init__(self, args, settings, cells, placed, final, used_entries=None):
        self.args = args
        self.settings = settings
        self.cells = cells
        self.placed = placed
        self.final = final
        self.dbu = final["dbu"]
        self.gates = pairs(settings["spare_cells"])
        self.ties = pairs(settings["spare_ties"])
        self.flop = settings["spare_flop"]
        self.mix = dict(self.gates)
        self.mix[self.flop] = self.mix.get(self.flop, 0) + int(settings["spare_flops"])
        for master, count in self.ties.items():
            self.mix[master] = self.mix.get(master, 0) + count

        # Group the spare cells by cluster
        self.clusters = {}
        self.orphans = []
        self.misnamed = []
        for name, component in final["components"].items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                self.orphans.append(name)
                continue
            self.clusters.setdefault(match.group(1), []).append(name)
            if match.group(2) != short_master(component["master"]):
                self.misnamed.append(f"{name} is {component['master']}")
        self.spares = sorted(n for members in self.clusters.values() for n in members) + sorted(self.orphans)
        self.spare_flops = [n for n in self.spares if final["components"][n]["master"] == self.flop]
        self.centroids = {}
        for number, members in self.clusters.items():
            boxes = [cell_box(final["components"][n], cells, self.dbu) for n in members]
            self.centroids[number] = (sum(b[0] + b[2] for b in boxes) / 2 / len(boxes),
                                      sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))

        # Match the clusters to the grid points, nearest first
        self.grid, self.counts = spare_grid(placed, cells, settings, self.dbu)
        limit = float(settings["spare_displacement"]) * self.dbu
        links = sorted((math.dist(centroid, point), number, index)
                       for number, centroid in self.centroids.items() for index, point in enumerate(self.grid))
        self.matched = {}
        taken = set()
        for distance, number, index in links:
            if distance <= limit and number not in self.matched and index not in taken:
                self.matched[number] = index
                taken.add(index)
        self.full = []

        # Take the pins of the used spares
        # An entry that names no spare, another cell or a pin that the ECO cannot connect fails the use
        # item, and its pins are then held to release 1.2 like those of an unused spare.
        self.used = None
        self.use_faults = []
        if used_entries is not None:
            masters = {name: final["components"][name]["master"] for name in self.spares}
            self.use_faults = used_spare_faults(used_entries, masters, self.connectable)
            self.used = {}
            for entry in used_entries:
                name = entry["instance"]
                if masters.get(name) == entry["cell"]:
                    pins = [pin for pin in entry["pins"] if pin in self.connectable(entry["cell"])]
                    self.used.setdefault(name, set()).update(pins)

    def um(self, value):
        return value / self.dbu

    def at(self, point):
        return f"({self.um(point[0]):.2f}, {self.um(point[1]):.2f})"

    def cluster_of(self, name):
        match = SPARE_NAME.match(name)
        return match.group(1) if match else None

    def drivers(self, net):
        found = []
        for comp, pin in self.final["nets"][net]:
            if comp == "PIN":
                if self.final["ports"].get(pin) == "INPUT":
                    found.append((comp, pin))
            elif self.cells[self.final["components"][comp]["master"]]["pins"].get(pin) == "OUTPUT":
                found.append((comp, pin))
        return found

    def loads(self, net):
        found = []
        for comp, pin in self.final["nets"][net]:
            if comp == "PIN":
                if self.final["ports"].get(pin) == "OUTPUT":
                    found.append((comp, pin))
            elif self.cells[self.final["components"][comp]["master"]]["pins"].get(pin) == "INPUT":
                found.append((comp, pin))
        return found

    def is_tie(self, source):
        return source[0] != "PIN" and self.final["components"][source[0]]["master"].startswith(TIE_PREFIX)

    def connectable(self, master):
        return {pin for pin, way in self.cells[master]["pins"].items()
                if way == "OUTPUT" or (way == "INPUT" and not (master == self.flop and pin == "CLK"))}

    def listed(self, name):
        return self.used.get(name, set()) if self.used else set()

    def pins_of(self, name, direction):
        return [pin for pin, way in self.cells[self.final["components"][name]["master"]]["pins"].items()
                if way == direction]

    def clusters_item(self):
        taken = set(self.matched.values())
        faults = [f"missing spare_c{index:03d} at {self.at(point)}"
                  for index, point in enumerate(self.grid) if index not in taken]
        faults += [f"extra spare_c{number} at {self.at(self.centroids[number])}"
                   for number in sorted(self.clusters) if number not in self.matched]
        faults += [f"spare_c{number} on grid point {index:03d}"
                   for number, index in sorted(self.matched.items()) if int(number) != index]
        worst = max((self.um(math.dist(self.centroids[n], self.grid[i])) for n, i in self.matched.items()), default=0.0)
        return (bool(self.grid) and not faults,
                f"{len(self.clusters)} clusters on {len(self.grid)} kept points of a {self.counts[0]} by "
                f"{self.counts[1]} grid at {float(self.settings['spare_pitch']):g} um, centroids at most {worst:.2f} um "
                f"off, limit {float(self.settings['spare_displacement']):g} um" + spare_faults(faults))

    def mix_item(self):
        faults = []
        for number in sorted(self.clusters):
            found = {}
            for name in self.clusters[number]:
                master = self.final["components"][name]["master"]
                found[master] = found.get(master, 0) + 1
            if found == self.mix:
                self.full.append(number)
                continue
            differences = [f"{short_master(m)} {found.get(m, 0)} of {self.mix.get(m, 0)}"
                           for m in sorted(set(found) | set(self.mix)) if found.get(m, 0) != self.mix.get(m, 0)]
            faults.append(f"spare_c{number} has {', '.join(differences[:3])}")
        faults += [f"{name} belongs to no cluster" for name in self.orphans] + self.misnamed
        return (bool(self.clusters) and not faults,
                f"{len(self.full)} of {len(self.clusters)} clusters with {sum(self.gates.values())} gates, "
                f"{self.settings['spare_flops']} flop and {sum(self.ties.values())} ties" + spare_faults(faults))

    def inputs_item(self):
        faults = []
        loads = {}
        tied = 0
        inputs = 0
        listed = 0
        connected = 0
        for name in self.spares:
            number = self.cluster_of(name)
            for pin in self.pins_of(name, "INPUT"):
                if self.final["components"][name]["master"] == self.flop and pin == "CLK":
                    continue
                net = self.final["pin_net"].get((name, pin))
                sources = self.drivers(net) if net is not None else []

                # Hold a listed input to one driver that is not a tie
                if pin in self.listed(name):
                    listed += 1
                    if net is None:
                        faults.append(f"{name} {pin} is listed but floats")
                    elif len(sources) == 1 and self.is_tie(sources[0]):
                        faults.append(f"{name} {pin} is listed but stays on the tie net {net}")
                    elif len(sources) != 1:
                        faults.append(f"{name} {pin} is listed, on {net} driven by {listed_pins(sources)}")
                    else:
                        connected += 1
                    continue

                inputs += 1
                if net is None:
                    faults.append(f"{name} {pin} floats")
                    continue
                tie = sources[0][0] if len(sources) == 1 else "PIN"
                if (tie == "PIN" or self.final["components"][tie]["master"] not in self.ties
                        or self.cluster_of(tie) != number):
                    faults.append(f"{name} {pin} on {net} driven by {listed_pins(sources)}")
                    continue
                tied += 1
                loads[net] = len(self.final["nets"][net]) - 1

        # Hold each tie to its fanout
        heaviest = max(loads.values(), default=0)
        fanout = int(self.settings.get("spare_tie_fanout", 0))
        if fanout and heaviest > fanout:
            faults.append(f"a tie drives {heaviest} pins, over {fanout}")
        used = "" if self.used is None else f", {connected} of {listed} listed inputs of used spares on signal nets"
        return (inputs > 0 and not faults,
                f"{tied} of {inputs} spare inputs on {len(loads)} tie nets of their own cluster, up to {heaviest} loads "
                f"a tie" + used + spare_faults(faults))

    def outputs_item(self):
        connected = []
        faults = []
        outputs = 0
        listed = 0
        driving = 0
        for name in self.spares:
            number = self.cluster_of(name)
            tie = self.final["components"][name]["master"] in self.ties
            for pin in self.pins_of(name, "OUTPUT"):
                net = self.final["pin_net"].get((name, pin))

                # Hold a listed output to a net of its own with a load
                if pin in self.listed(name):
                    listed += 1
                    sources = self.drivers(net) if net is not None else []
                    if net is None:
                        faults.append(f"{name} {pin} is listed but open")
                    elif sources != [(name, pin)]:
                        faults.append(f"{name} {pin} is listed, on {net} driven by {listed_pins(sources)}")
                    elif not self.loads(net):
                        faults.append(f"{name} {pin} is listed, on {net} without a load")
                    else:
                        driving += 1
                    continue

                # Keep an unlisted tie on its own cluster's spare inputs
                if tie:
                    strangers = [(comp, load) for comp, load in self.loads(net) if self.cluster_of(comp) != number] \
                        if net is not None else []
                    if strangers:
                        faults.append(f"{name} {pin} drives {listed_pins(strangers[:2])} outside its cluster")
                    continue

                outputs += 1
                if net is not None:
                    connected.append(f"{name} {pin} on {net}")
        used = "" if self.used is None else f", {driving} of {listed} listed outputs of used spares driving loads"
        return (outputs > 0 and not connected and not faults,
                f"{outputs - len(connected)} of {outputs} outputs of spare gates and flops left open" + used
                + spare_faults(connected, "connected") + spare_faults(faults))

    def chains_item(self):
        chains = read_chains(self.args.chains)
        plain = {name.replace("\\", ""): name for name in self.final["components"]}
        chained = [flop for chain in chains for flop in chain["flops"]]
        absent = [name for name in chained if name not in plain]

        # Collect the chain nets
        chain_nets = {self.final["pin_net"][("PIN", port)] for chain in chains
                      for port in (chain["scan_in"], chain["scan_out"]) if ("PIN", port) in self.final["pin_net"]}
        for flop in chained:
            name = plain.get(flop)
            if name is None:
                continue
            for pin in ["SI"] + self.pins_of(name, "OUTPUT"):
                net = self.final["pin_net"].get((name, pin))
                if net is not None:
                    chain_nets.add(net)

        listed = set(chained)
        faults = [f"{name} in the chains file" for name in self.spare_flops if name.replace("\\", "") in listed]
        faults += [f"{name} SI on chain net {self.final['pin_net'][(name, 'SI')]}" for name in self.spare_flops
                   if self.final["pin_net"].get((name, "SI")) in chain_nets]
        faults += [f"{name} {pin} on chain net {self.final['pin_net'][(name, pin)]}" for name in self.spare_flops
                   for pin in self.pins_of(name, "OUTPUT") if self.final["pin_net"].get((name, pin)) in chain_nets]
        if absent:
            faults.append(f"{len(absent)} chained flops not in the layout, such as {absent[0]}")
        return (bool(self.spare_flops) and not faults,
                f"{len(self.spare_flops)} spare flops outside {len(chains)} chains of {len(chained)} flops"
                + spare_faults(faults))

    def clocks_item(self):
        region, region_flops = ingress_region(self.placed, self.cells)
        if region is None:
            return False, "no flops behind the clk_in port in the placed DEF"
        trees = {port: clock_reach(self.final, self.cells, port) for port in SPARE_PORTS}
        if None in trees.values():
            return False, f"no net on port {', '.join(p for p, t in trees.items() if t is None)} of the final DEF"
        faults = []
        tally = {port: 0 for port in SPARE_PORTS}
        for name in self.spare_flops:
            number = self.cluster_of(name)
            point = self.grid[self.matched[number]] if number in self.matched else self.centroids.get(number)
            domain = "clk_in" if point and inside(point, region) else "clk_core"
            other = "clk_core" if domain == "clk_in" else "clk_in"
            net = self.final["pin_net"].get((name, "CLK"))
            sources = self.drivers(net) if net else []
            if net is None:
                faults.append(f"{name} CLK floats")
            elif net == self.final["pin_net"][("PIN", domain)]:
                faults.append(f"{name} CLK on the {domain} port net")
            elif net not in trees[domain] or net in trees[other]:
                faults.append(f"{name} CLK on {net}, off the {domain} tree")
            elif len(sources) != 1 or sources[0][0] == "PIN" or not \
                    self.final["components"][sources[0][0]]["master"].startswith(TREE_PREFIXES):
                faults.append(f"{name} CLK on {net} driven by {listed_pins(sources)}, not by a tree buffer")
            else:
                tally[domain] += 1
        return (bool(self.spare_flops) and not faults,
                f"{tally['clk_in']} flops on clk_in tree leaves in the ingress region {self.at(region[:2])} to "
                f"{self.at(region[2:])} of {region_flops} flops, {tally['clk_core']} on clk_core tree leaves"
                + spare_faults(faults))

    def distance_item(self):
        halo = float(self.settings["ram_halo"]) * self.dbu
        rams = ram_boxes(self.final, self.cells, self.settings["ram_master"], halo)
        height = row_height(self.final["rows"], round(float(self.settings["row_height"]) * self.dbu))
        step = SAMPLE_STEP * self.dbu
        samples = []
        for y, x0, x1 in self.final["rows"]:
            middle = y + height / 2
            for x in [x0 + k * step for k in range(int((x1 - x0) // step) + 1)] + [x1]:
                if not any(inside((x, middle), ram) for ram in rams):
                    samples.append((x, middle))
        centres = {self.centroids[n]: n for n in self.full}
        if not centres or not samples:
            return False, f"{len(centres)} full clusters and {len(samples)} sampled points"
        point, (distance, centre) = max(
            nearest_distances(samples, list(centres), float(self.settings["spare_pitch"]) * self.dbu),
            key=lambda found: found[1][0])
        limit = float(self.settings["spare_max_distance"])
        return (self.um(distance) <= limit,
                f"at most {self.um(distance):.2f} um from a full cluster over {len(samples)} row points every "
                f"{SAMPLE_STEP:g} um, at {self.at(point)} to spare_c{centres[centre]}, limit {limit:g} um")

    def use_item(self):
        counts = {}
        for name in self.used:
            master = short_master(self.final["components"][name]["master"])
            counts[master] = counts.get(master, 0) + 1
        clusters = sorted({self.cluster_of(name) for name in self.used})
        faults = list(self.use_faults)
        if not self.used and not faults:
            faults.append(f"{self.args.used_spares} names no spare")
        tally = ", ".join(f"{master} {counts[master]}" for master in sorted(counts)) or "none"
        return (bool(self.used) and not faults,
                f"{len(self.used)} used spares in {len(clusters)} cluster{'s' if len(clusters) != 1 else ''} "
                f"({', '.join('spare_c' + number for number in clusters[:6]) or 'none'}), by cell: {tally}, "
                f"{sum(len(pins) for pins in self.used.values())} listed pins" + spare_faults(faults))

    def area_item(self):
        spare_area = standard = used = 0.0
        for name, component in self.final["components"].items():
            master = component["master"]
            if master.startswith(FILL_PREFIXES):
                continue
            width, height = self.cells[master]["size"]
            used += width * height
            if self.cells[master]["block"] or master.startswith(TAP_PREFIX):
                continue
            standard += width * height
            if name.startswith("spare_"):
                spare_area += width * height
        xlo, ylo, xhi, yhi = core_box(self.final["rows"])
        yhi += row_height(self.final["rows"], round(float(self.settings["row_height"]) * self.dbu))
        core = self.um(xhi - xlo) * self.um(yhi - ylo)
        share = 100.0 * spare_area / standard if standard else 0.0
        return (SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                f"{spare_area:.1f} um2 of spares, {share:.2f}% of {standard:.1f} um2 of standard cells counted with the "
                f"spares and without RAMs, taps and fillers, target {SPARE_SHARE[0]:g}% to {SPARE_SHARE[1]:g}%, "
                f"core utilization {100.0 * (used - spare_area) / core:.2f}% without spares and "
                f"{100.0 * used / core:.2f}% with them, RAMs and taps counted, of a {core:.1f} um2 core")


def layout_problem(layout, cells):
    missing = {"COMPONENTS", "PINS", "NETS"} - layout["sections"]
    if missing or not layout["rows"] or not layout["dbu"]:
        return f"no complete {', '.join(sorted(missing)) or 'ROW or UNITS'} in {layout['path']}"
    if layout["unparsed"]:
        return f"{len(layout['unparsed'])} unread statements in {layout['path']}, first {layout['unparsed'][0][:80]}"
    unknown = sorted({c["master"] for c in layout["components"].values()
                      if c["master"] not in cells or cells[c["master"]]["size"] is None})
    if unknown:
        return f"no LEF macro for {', '.join(unknown[:5])} of {layout['path']}"
    unplaced = sorted(name for name, c in layout["components"].items() if c["x"] is None)
    if unplaced:
        return f"{len(unplaced)} unplaced cells in {layout['path']}, such as {unplaced[0]}"
    strangers = sorted({comp for pins in layout["nets"].values() for comp, pin in pins
                        if comp != "PIN" and comp not in layout["components"]})
    if strangers:
        return f"nets of {layout['path']} reach {len(strangers)} cells that it does not place, such as {strangers[0]}"
    return None


def check_spares(report, args, settings, lefs):
    items = SPARE_ITEMS + ((USED_ITEM,) if args.used_spares else ())

    # Read the layouts, the spare settings and the used spares
    try:
        cells = read_lef_cells(lefs)
        used_entries = None
        if args.used_spares:
            print(f"Spares: reading {args.used_spares}", flush=True)
            used_entries = read_used_spares(args.used_spares)
        print(f"Spares: reading {args.def_file}", flush=True)
        placed = read_layout(args.def_file)
        print(f"Spares: reading {args.spares}", flush=True)
        final = read_layout(args.spares)
        problem = layout_problem(placed, cells) or layout_problem(final, cells)
        if not problem and placed["dbu"] != final["dbu"]:
            problem = f"the placed DEF has {placed['dbu']} units a micron and the final DEF {final['dbu']}"
        spares = None if problem else SpareCheck(args, settings, cells, placed, final, used_entries)
        if spares and any(master not in cells for master in spares.mix):
            problem = f"no LEF macro for the spare masters {', '.join(m for m in spares.mix if m not in cells)}"
    except (OSError, KeyError, ValueError) as error:
        problem = f"cannot read the inputs, {error.__class__.__name__} {error}"
    if problem:
        for name in items:
            report.item(False, name, problem)
        return

    # Run each item and fail the one that cannot run
    steps = (spares.clusters_item, spares.mix_item, spares.inputs_item, spares.outputs_item, spares.chains_item,
             spares.clocks_item, spares.distance_item, spares.area_item, spares.use_item)
    for name, step in zip(items, steps):
        try:
            ok, detail = step()
        except (OSError, KeyError, ValueError, IndexError) as error:
            ok, detail = False, f"cannot run, {error.__class__.__name__} {error}"
        report.item(ok, name, detail)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail, warn=False):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        label = "WARN" if ok and warn else ("PASS" if ok else "FAIL")
        print(f"{label} {name}: {detail}")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def covered(rect, blockages):
    x1, y1, x2, y2 = rect
    return any(not b["soft"] and b["rect"][0] <= x1 and b["rect"][1] <= y1
               and b["rect"][2] >= x2 and b["rect"][3] >= y2 for b in blockages)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", help="cell and RAM LEF files; default the kit's")
    parser.add_argument("--frozen", action="store_true", help="hold the die to the outline frozen in the settings")
    parser.add_argument("--pin-order", help="committed pin-order file that every signal pin must match")
    parser.add_argument("--spares", metavar="FINAL_DEF", help="final DEF whose spare cells are held to the spare settings")
    parser.add_argument("--chains", metavar="CHAINS_FILE", help="scan chain file that the spare flops must stay out of")
    parser.add_argument("--used-spares", metavar="LIST", help="the ECO's list of used spares and their connected pins")
    args = parser.parse_args()
    if args.spares and not args.chains:
        parser.error("--spares needs --chains")
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef")))
    sizes = read_lef_sizes(lefs)
    report = Report()
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    margin = float(settings["core_margin"])
    ram = settings["ram_master"]

    # Outline
    aspect = float(settings["aspect_ratio"])
    ratio = width / height
    report.item(abs(ratio / aspect - 1) <= ASPECT_TOLERANCE and width > height, "outline",
                f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 west to east, target {aspect:g}:1 within 1%")
    frozen = settings.get("outline_frozen", "0") == "1"
    if args.frozen and not frozen:
        report.item(False, "frozen outline", "the settings do not freeze the outline (outline_frozen is not 1)")
    elif args.frozen:
        frozen_die = (float(settings["die_width_frozen"]), float(settings["die_height_frozen"]))
        report.item(die[0] == 0 and die[1] == 0 and (die[2], die[3]) == tuple(round(v * dbu) for v in frozen_die),
                    "frozen outline", f"die {width:.3f} x {height:.3f} um, frozen at {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")

    # Utilization
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"] if c["master"] in sizes)
    core = (width - 2 * margin) * (height - 2 * margin)
    utilization = 100.0 * area / core
    target = 100.0 * float(settings["target_utilization"])
    band = float(settings["utilization_band"])
    detail = f"{utilization:.1f}% of a {core:.0f} um2 core, target {target:.0f}% within {band:g} points"
    if unknown:
        report.item(False, "utilization", f"no LEF size for {', '.join(unknown[:5])}")
    elif abs(utilization - target) <= band:
        report.item(True, "utilization", detail)
    elif not frozen and UTILIZATION_UNFROZEN[0] <= utilization <= UTILIZATION_UNFROZEN[1]:
        report.item(True, "utilization", detail + ", outside the band but the outline is not frozen yet", warn=True)
    else:
        report.item(False, "utilization", detail + (" at the frozen outline" if frozen else ""))

    # Macro rows and orientation
    rams = [c for c in design["components"] if c["master"] == ram]
    ram_width, ram_height = (round(s * dbu) for s in sizes.get(ram, (0, 0)))
    south = round(margin * dbu) + die[1]
    north = die[3] - round(margin * dbu) - ram_height
    loose = [c["name"] for c in rams if c["y"] not in (south, north)]
    report.item(bool(rams) and not loose, "macro rows",
                f"{len(rams)} RAMs flush with the north or south core edge" if not loose else f"not flush: {', '.join(loose[:4])}")
    pairs, unpaired, wrong = [], [], []
    for row, (west, east) in ((south, SOUTH_PAIR), (north, NORTH_PAIR)):
        members = sorted((c for c in rams if c["y"] == row), key=lambda c: c["x"])
        index = 0
        while index < len(members):
            first = members[index]
            second = members[index + 1] if index + 1 < len(members) else None
            if first["orient"] == west and second and second["orient"] == east:
                pairs.append((first, second))
                index += 2
            elif first["orient"] == east:
                unpaired.append(first)
                index += 1
            else:
                wrong.append(first["name"])
                index += 1
    ok = not wrong and len(unpaired) <= 1 and bool(pairs)
    report.item(ok, "macro orientation",
                f"{len(pairs)} mirrored pairs facing their channels, {len(unpaired)} unpaired"
                + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))

    # RAM pin edges
    origin, pitch = (round(float(v) * dbu) for v in settings["ram_pin_track_grid"])
    clean = {side: {round(float(v) * dbu) for v in settings[f"ram_clean_offsets_{side}"]} for side in ("west", "east")}
    bad = []
    for c in rams:
        side = PIN_SIDE.get(c["orient"])
        edge = c["x"] + (ram_width if side == "east" else 0)
        if side is None or edge % pitch not in clean[side]:
            bad.append(f"{c['name']} {c['orient']} at {(edge % pitch) / dbu:.3f}")
    report.item(bool(rams) and not bad, "RAM pin edges",
                f"{len(rams)} pin edges on clean offsets to the M5 tracks at {origin / dbu:g} + {pitch / dbu:g} k um"
                if not bad else f"{len(bad)} on other offsets: {', '.join(bad[:4])}")

    # Keep-outs
    min_row = float(settings["min_row_width"])
    gaps = [(b["x"] - a["x"] - ram_width) / dbu for a, b in pairs]
    channel = min(gaps) if gaps else 0.0
    faults = []
    for a, b in pairs:
        rect = (a["x"] + ram_width, a["y"], b["x"], a["y"] + ram_height)
        if not 0 < (rect[2] - rect[0]) / dbu < min_row or not covered(rect, design["blockages"]):
            faults.append(a["name"])
    for c in unpaired:
        rect = (c["x"] - round(channel * dbu), c["y"], c["x"], c["y"] + ram_height)
        if not covered(rect, design["blockages"]):
            faults.append(c["name"])
    report.item(bool(pairs) and not faults, "keep-outs",
                f"{len(pairs) + len(unpaired)} pin channels of {channel:.2f} um under hard placement blockages"
                if not faults else f"channel unblocked or not narrower than {min_row:g} um at {', '.join(faults[:4])}")

    # Pin sides
    def side(rect):
        if rect[0] <= die[0]:
            return "west"
        if rect[2] >= die[2]:
            return "east"
        if rect[1] <= die[1]:
            return "south"
        if rect[3] >= die[3]:
            return "north"
        return "inside"

    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    for edge, patterns in PIN_SIDES:
        names = [n for n in signal_pins if matches(n, patterns)]
        astray = [n for n in names if signal_pins[n]["rect"] is None or side(signal_pins[n]["rect"]) != edge]
        if edge == "south":
            astray += [n for n in names if matches(n, ["test_*", "scan_*"]) and signal_pins[n]["layer"] != SOUTH_TEST_LAYER]
        report.item(bool(names) and not astray, f"{edge} pins",
                    f"{len(names)} pins ({', '.join(patterns)})" + (f", astray: {', '.join(sorted(set(astray))[:5])}" if astray else ""))

    # Pin order
    if args.pin_order:
        committed = {row[0]: row for row in read_order(args.pin_order)}
        placed = {row[0]: row for row in pin_rows(args.def_file)}
        faults = sorted(set(committed) ^ set(placed))
        for name in sorted(set(committed) & set(placed)):
            want, got = committed[name], placed[name]
            if want[1:3] != got[1:3] or abs(want[3] - got[3]) > PIN_TOLERANCE or want[4] != got[4]:
                faults.append(f"{name} at {got[1]} {got[2]} {got[3]:.3f} #{got[4]}, committed {want[1]} {want[2]} {want[3]:.3f} #{want[4]}")
        report.item(bool(committed) and not faults, "pin order",
                    f"{len(placed)} signal pins at their committed edge, layer, offset and index"
                    if not faults else f"{len(faults)} pins differ from {args.pin_order}: {'; '.join(faults[:4])}")

    # Routing layers
    signal = [settings.get("signal_layer_bottom"), settings.get("signal_layer_top"), settings.get("clock_layer_bottom")]
    pin_layers = {pin["layer"] for pin in signal_pins.values()}
    ok = all(layer in SIGNAL_LAYERS for layer in signal) and pin_layers <= SIGNAL_LAYERS
    report.item(ok, "signal layers",
                f"signals {signal[0]} to {signal[1]}, clocks from {signal[2]}, pins on {', '.join(sorted(pin_layers))}")
    strap_settings = sorted({m.group(1).upper() for key in settings for m in [re.match(r"strap_(m\d+)_", key)] if m})
    long_wires = {}
    for layer, wire_width, length in design["special"]:
        if layer not in RAIL_LAYERS | STRAP_LAYERS and wire_width > 0 and length / dbu > STRAP_LENGTH:
            long_wires[layer] = long_wires.get(layer, 0) + 1
    strap_layers = sorted({layer for layer, wire_width, length in design["special"]
                           if layer in STRAP_LAYERS and wire_width > 0 and length / dbu > STRAP_LENGTH})
    supply_pins = {design["pins"][n]["layer"] for n in ("VDD", "VSS") if n in design["pins"]}
    ok = (not long_wires and set(strap_settings) <= STRAP_LAYERS and strap_layers == sorted(STRAP_LAYERS)
          and supply_pins == {"M9"})
    report.item(ok, "supply layers",
                f"straps on {', '.join(strap_layers) or 'nothing'} (settings {', '.join(strap_settings)}), supply pins on "
                f"{', '.join(sorted(filter(None, supply_pins))) or 'nothing'}"
                + (f", straps off M8 and M9: {long_wires}" if long_wires else ""))

    # Spare cells
    if args.spares:
        check_spares(report, args, settings, lefs)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
