#!/usr/bin/env python3
# Pin order from a DEF

import argparse
import re
import sys

HEADER = "# Pin order of erinite, written by scripts/write_pin_order.py from the final DEF. Do not edit."
COLUMNS = "# name edge layer offset_um index"
SUPPLIES = ("VDD", "VSS")


def read_pins(path):
    dbu = None
    die = None
    pins = []
    section = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not section:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", stripped)][:4]
            elif stripped.startswith("PINS "):
                section = True
            continue
        if stripped.startswith("END PINS"):
            break
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not layer or not place:
            raise ValueError(f"pin {name} has no placed shape in {path}")
        if place.group(3) != "N":
            raise ValueError(f"pin {name} has orientation {place.group(3)}, which this script does not read")
        x, y = int(place.group(1)), int(place.group(2))
        rect = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        pins.append((name, layer.group(1), rect))
    if dbu is None or die is None or not section:
        raise ValueError(f"{path} has no units, die area or pins")
    return dbu, die, pins


def pin_rows(path):
    dbu, die, pins = read_pins(path)
    rows = []
    for name, layer, (x1, y1, x2, y2) in pins:
        if name in SUPPLIES:
            continue
        if x1 <= die[0]:
            edge, offset = "west", (y1 + y2) / 2
        elif x2 >= die[2]:
            edge, offset = "east", (y1 + y2) / 2
        elif y1 <= die[1]:
            edge, offset = "south", (x1 + x2) / 2
        elif y2 >= die[3]:
            edge, offset = "north", (x1 + x2) / 2
        else:
            edge, offset = "inside", (x1 + x2) / 2
        rows.append([name, edge, layer, offset / dbu])
    ordered = []
    for edge in ("west", "south", "east", "north", "inside"):
        on_edge = sorted((row for row in rows if row[1] == edge), key=lambda row: row[3])
        ordered += [row + [index] for index, row in enumerate(on_edge)]
    return ordered


def format_rows(rows):
    lines = [HEADER, COLUMNS]
    lines += [f"{name} {edge} {layer} {offset:.3f} {index}" for name, edge, layer, offset, index in rows]
    return "\n".join(lines) + "\n"


def read_order(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: expected five fields, got {len(words)}")
        rows.append([words[0], words[1], words[2], float(words[3]), int(words[4])])
    return rows


def bus_runs(rows):
    runs = []
    for name, edge, layer, offset, index in rows:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if (last and last["bus"] == bus and last["edge"] == edge and last["layer"] == layer and bit is not None
                and last["bits"][-1] is not None and bit == last["bits"][-1] + 1
                and (len(last["offsets"]) < 2 or abs(offset - 2 * last["offsets"][-1] + last["offsets"][-2]) < 0.0015)):
            last["bits"].append(bit)
            last["offsets"].append(offset)
        else:
            runs.append({"bus": bus, "edge": edge, "layer": layer, "bits": [bit], "offsets": [offset]})
    return runs


def format_table(rows):
    lines = ["..", "   Written by scripts/write_pin_order.py from the final DEF. Do not edit.", ""]
    header = ("Edge", "Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)")
    body = []
    for run in bus_runs(rows):
        bits = run["bits"]
        name = run["bus"] if bits[0] is None else f"{run['bus']}[{bits[0]}]" if len(bits) == 1 else f"{run['bus']}[{bits[0]}:{bits[-1]}]"
        offsets = run["offsets"]
        pitch = f"{offsets[1] - offsets[0]:.3f}" if len(offsets) > 1 else ""
        body.append((run["edge"], f"``{name}``", run["layer"], f"{offsets[0]:.3f}", f"{offsets[-1]:.3f}", pitch))
    widths = [max(len(row[i]) for row in body + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the signal pins of a DEF as a pin-order file.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="also write the order by edge and bus as a reStructuredText table")
    args = parser.parse_args()
    rows = pin_rows(args.def_file)
    inside = [row[0] for row in rows if row[1] == "inside"]
    if inside:
        print(f"Pin order: {len(inside)} pins are not on the die edge: {', '.join(inside[:5])}")
        return 1
    with open(args.out, "w") as out:
        out.write(format_rows(rows))
    if args.table:
        with open(args.table, "w") as out:
            out.write(format_table(rows))
    counts = {}
    for row in rows:
        counts[row[1]] = counts.get(row[1], 0) + 1
    print("Pin order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()) + f" pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
