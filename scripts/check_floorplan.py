#!/usr/bin/env python3
# Floorplan target check

import argparse
import glob
import os
import re
import sys

from write_pin_order import pin_rows, read_order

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


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "[" in match.group(2) or "$" in match.group(2):
            continue
        value = match.group(2)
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
    args = parser.parse_args()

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

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
