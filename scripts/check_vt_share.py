#!/usr/bin/env python3
# Threshold flavour share

import argparse
import re
import sys
from collections import Counter

FLAVORS = [("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")]
SLVT_LIMIT = 32.0

# Tap, fill and decap cells carry no logic and would dilute the share, so they are
# listed on their own and left out of the total.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "wand", "wor"}


def flavor_of(master):
    if PHYSICAL_ONLY.match(master):
        return "physical"
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "other"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    modules = {}
    unparsed = []
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = Counter()

        # Skip the header up to the end of the port list
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in DECLARATIONS:
                continue
            instance = re.match(r"^([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                                statement, flags=re.S)
            if instance:
                instances[instance.group(1)] += 1
            else:
                unparsed.append(f"{name}: {statement[:80]}")
        modules[name] = instances
    if not modules:
        unparsed.append("no module found")
    return modules, unparsed


def flatten(modules):
    # Count leaf cells from the top, which no other module instantiates
    children = {child for instances in modules.values() for child in instances}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        return None, tops
    totals = Counter()

    def visit(name, factor):
        for child, count in modules[name].items():
            if child in modules:
                visit(child, factor * count)
            else:
                totals[child] += factor * count

    visit(tops[0], 1)
    return totals, tops


def read_def(path):
    masters = Counter()
    unparsed = []
    declared = None
    in_components = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not in_components:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
            if match:
                declared = int(match.group(1))
                in_components = True
            continue
        if stripped.startswith("END COMPONENTS"):
            in_components = False
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words, statement = statement.split(), ""
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
        else:
            unparsed.append(" ".join(words)[:80])
    if declared is None:
        unparsed.append("no COMPONENTS section")
    elif declared != sum(masters.values()):
        unparsed.append(f"COMPONENTS declares {declared} cells, {sum(masters.values())} read")
    return masters, unparsed


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour in a netlist or DEF")
    parser.add_argument("design", help="flat or hierarchical Verilog netlist, or DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the cells
    print(f"vt_share: reading {arguments.design}")
    try:
        if arguments.design.endswith(".def"):
            masters, unparsed = read_def(arguments.design)
        else:
            modules, unparsed = read_verilog(arguments.design)
            masters, tops = flatten(modules)
            if masters is None:
                unparsed.append(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
                masters = Counter()
    except OSError as error:
        print(f"vt_share: cannot read {arguments.design}: {error}")
        print("vt_share: FAIL")
        return 1
    for line in unparsed[:10]:
        print(f"vt_share: unparsed: {line}")
    if unparsed:
        print(f"vt_share: FAIL, {len(unparsed)} statements not understood")
        return 1

    # Sort the cells by flavour
    counts = Counter()
    for master, count in masters.items():
        counts[flavor_of(master)] += count
    total = sum(count for flavor, count in counts.items() if flavor != "physical")
    if total == 0:
        print("vt_share: FAIL, no cells found")
        return 1

    # Print every flavour
    print(f"vt_share: {'flavour':<10} {'cells':>8} {'share':>7}")
    for flavor in ["RVT", "LVT", "SLVT", "other"]:
        print(f"vt_share: {flavor:<10} {counts[flavor]:>8} {100.0 * counts[flavor] / total:>6.1f}%")
    print(f"vt_share: {'total':<10} {total:>8}")
    if counts["physical"]:
        print(f"vt_share: {counts['physical']} tap, fill and decap cells not counted")
    others = sorted(master for master in masters if flavor_of(master) == "other")
    if others:
        print(f"vt_share: other cells: {' '.join(others[:8])}")

    # Judge the SLVT share
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% of {total} cells, limit {arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
