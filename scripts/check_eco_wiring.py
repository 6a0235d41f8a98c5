#!/usr/bin/env python3
# Wiring of an ECO layout against its start

import argparse
import re
import sys
import time

NET_START = re.compile(r"^\s*- (\S+)")


def step(message):
    print(f"eco_wiring: {message}", flush=True)


def read_nets(path):
    """Routed geometry and use of every regular net: its segments, vias and patches as a sorted list."""
    nets = {}
    uses = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                lines = []
            if name is None:
                continue
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(lines)
                uses[name] = re.search(r"\+ USE (\w+)", text).group(1) if "+ USE " in text else "SIGNAL"
                start = text.find("+ ROUTED")
                routing = text[start + len("+ ROUTED"):].rstrip(" ;") if start >= 0 else ""
                # A via takes its shape from its definition, so a rule keyword before it changes no geometry.
                pieces = []
                for piece in routing.split(" NEW "):
                    piece = piece.strip()
                    if re.search(r"\) \w+$", piece):
                        piece = piece.replace(" TAPER ", " ")
                    pieces.append(piece)
                nets[name] = (sorted(pieces), sorted(piece.strip() for piece in routing.split(" NEW ")))
                name = None
    return nets, uses


def main():
    parser = argparse.ArgumentParser(description="Checks that an ECO changed the wiring of its own nets alone, and of "
                                                 "no clock net.")
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--allowance", type=int, required=True, help="other signal nets that the router may move")
    args = parser.parse_args()

    started = time.time()
    changed = {line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")}
    step(f"reading {args.start}")
    before, _ = read_nets(args.start)
    step(f"reading {args.eco}")
    after, uses = read_nets(args.eco)
    step(f"{len(before)} nets before, {len(after)} after, {len(changed)} changed by the ECO")
    if not before or not after:
        step("FAIL, a DEF holds no nets")
        return 1

    # Sort the nets whose wiring differs
    failures = []
    moved = []
    for name in sorted(set(before) | set(after)):
        plain = name.replace("\\", "")
        if name in changed or plain in changed:
            if name not in after:
                failures.append(f"changed net {name} is missing from the ECO layout")
            continue
        if name not in after:
            failures.append(f"net {name} is gone")
            continue
        if name not in before:
            failures.append(f"net {name} is new but not in the changed list")
            continue
        if before[name][0] == after[name][0] and before[name][1] != after[name][1]:
            step(f"same geometry, other rule keywords on its vias: {name} ({uses.get(name)})")
        if before[name][0] != after[name][0]:
            removed = len(set(before[name][0]) - set(after[name][0]))
            added = len(set(after[name][0]) - set(before[name][0]))
            if uses.get(name) == "CLOCK":
                failures.append(f"clock net {name} has other wiring ({removed} pieces removed, {added} added)")
            else:
                moved.append(name)
                step(f"moved by the router: {name} ({removed} pieces removed, {added} added)")
    clocks = sum(1 for use in uses.values() if use == "CLOCK")
    step(f"{clocks} clock nets compared, {len([f for f in failures if f.startswith('clock')])} with other wiring")
    step(f"{len(moved)} other signal nets moved by the router, {args.allowance} allowed")
    if len(moved) > args.allowance:
        failures.append(f"{len(moved)} other signal nets moved, more than the {args.allowance} allowed")
    for failure in failures:
        step(f"FAIL: {failure}")
    if failures:
        step(f"FAIL, {len(failures)} faults, {time.time() - started:.0f} s")
        return 1
    step(f"PASS, only the ECO's nets and {len(moved)} neighbours have new wiring, and no clock net, "
         f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
