#!/usr/bin/env python3
# Hand-off SDC reference pins

import argparse
import os
import re
import sys

TOLERANCE_PS = 1.0
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
HEADER = ["clock", "role", "pin", "cell", "arrival_ps", "early_ps", "late_ps"]
ROLES = {"mean", "working", "candidate", "macro", "clock gate", "no flop", "controller"}
PIN_MARK = re.compile(r"<<(\w+) reference pin>>")
HEADER_MARK = "# <<reference pins>>\n"


def read_arrivals(path):
    """{clock: {"mean": ps, "working": (pin, ps, early, late), "registers": {pin: (role, ps, early, late)}}}."""
    clocks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in ROLES:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        clock, role, pin, _, arrival, early, late = fields
        entry = clocks.setdefault(clock, {"registers": {}})
        try:
            if role == "mean":
                value = float(arrival)
            else:
                times = (float(arrival), float(early), float(late))
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'") from None
        if role in ("mean", "working"):
            if role in entry:
                raise ValueError(f"{path}:{number}: a second {role} line for {clock}")
            entry[role] = value if role == "mean" else (pin, *times)
        elif pin in entry["registers"]:
            raise ValueError(f"{path}:{number}: {pin} is listed twice")
        else:
            entry["registers"][pin] = (role, *times)
    for clock, entry in clocks.items():
        if "mean" not in entry or "working" not in entry or not entry["registers"]:
            raise ValueError(f"{path}: {clock} lacks its mean, its working reference or its registers")

        # Check that the mean covers every register of the table
        times = [row[1] for row in entry["registers"].values()]
        if abs(sum(times) / len(times) - entry["mean"]) > 1e-3:
            raise ValueError(f"{path}: the mean of {clock} is not that of its {len(times)} registers")
    return clocks


def choose(clock, corners, tables):
    """The candidate whose larger offset from the mean over the corners is least, with its offsets."""
    common = None
    for corner in corners:
        pins = {pin for pin, row in tables[corner][clock]["registers"].items() if row[0] == "candidate"}
        common = pins if common is None else common & pins
    if not common:
        raise ValueError(f"{clock} has no candidate register at every corner")
    ranked = []
    for pin in common:
        offsets = [tables[corner][clock]["registers"][pin][1] - tables[corner][clock]["mean"] for corner in corners]
        ranked.append((max(abs(offset) for offset in offsets), pin, offsets))
    ranked.sort()
    return ranked[0], len(common)


def main():
    parser = argparse.ArgumentParser(description="Chooses one reference register per clock over the corners "
                                                 "and writes the mode's hand-off SDC from the files of each corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--work", required=True, help="folder of MODE_CORNER.sdc and MODE_CORNER_arrivals.tsv")
    parser.add_argument("--out", required=True, help="the hand-off SDC to write")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest offset from the mean, ps")
    parser.add_argument("--corner", help="write the file of this corner alone, with its working reference pins")
    arguments = parser.parse_args()
    mode = arguments.mode
    corners = arguments.corners.split()
    if arguments.corner and arguments.corner not in corners:
        print(f"Hand-off SDC: {mode}: {arguments.corner} is none of the corners {' '.join(corners)}")
        return 1

    # Read the files of each corner
    tables = {}
    texts = {}
    try:
        for corner in corners:
            tables[corner] = read_arrivals(os.path.join(arguments.work, f"{mode}_{corner}_arrivals.tsv"))
            with open(os.path.join(arguments.work, f"{mode}_{corner}.sdc")) as handle:
                texts[corner] = handle.read()
    except (OSError, ValueError) as error:
        print(f"Hand-off SDC: {mode}: {error}")
        return 1

    # See that the corners differ in the reference pins alone
    first = corners[0]
    for corner in corners[1:]:
        if texts[corner] != texts[first]:
            pairs = zip(texts[first].splitlines(), texts[corner].splitlines())
            number, (left, right) = next(((number, pair) for number, pair in enumerate(pairs, start=1)
                                          if pair[0] != pair[1]), (0, ("", "")))
            print(f"Hand-off SDC: {mode}: the {first} and {corner} transcriptions differ from line {number}: "
                  f"'{left[:120]}' against '{right[:120]}'")
            return 1
    if set(tables[corner].keys()) != set(tables[first].keys()):
        print(f"Hand-off SDC: {mode}: the clocks measured at {first} and {corner} differ")
        return 1
    text = texts[first]
    marked = set(PIN_MARK.findall(text))
    if marked != set(tables[first].keys()):
        print(f"Hand-off SDC: {mode}: reference marks for {sorted(marked)}, arrivals for {sorted(tables[first])}")
        return 1
    if text.count(HEADER_MARK) != 1:
        print(f"Hand-off SDC: {mode}: the transcription has no header mark for the reference pins")
        return 1

    # Write the file of one corner
    # Each mark takes the reference pin that the working constraints chose at that corner, so the file
    # times that corner exactly as they do.
    if arguments.corner:
        corner = arguments.corner
        notes = [f"# Timed at the {corner} corner ({PROCESS.get(corner, corner)}) only"]
        for clock in sorted(tables[corner]):
            working, time, _, _ = tables[corner][clock]["working"]
            offset = time - tables[corner][clock]["mean"]
            role = tables[corner][clock]["registers"].get(working, ("none",))[0]
            if role != "candidate":
                print(f"Hand-off SDC: {mode} {clock} at {corner}: the working reference {working} is a {role} "
                      "register, not a standard-cell flop of the domain, so no file of this corner is written")
                return 1
            print(f"Hand-off SDC: {mode} {clock} at {corner}: reference pin {working}, {offset:+.3f} ps from the mean")
            notes.append(f"# {clock} budgets count from {working}, {offset:+.3f} ps from the mean clock arrival")
            text = text.replace(f"<<{clock} reference pin>>", f"[get_pins {{{working}}}]")
        text = text.replace(HEADER_MARK, "".join(f"{note}\n" for note in notes))
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"Hand-off SDC: wrote {arguments.out}")
        return 0

    # Choose each reference pin
    notes = [f"# Timed at the {' and '.join(f'{corner} ({PROCESS.get(corner, corner)})' for corner in corners)} "
             "corners with the same file"]
    missed = []
    for clock in sorted(tables[first]):
        try:
            (worst, pin, offsets), count = choose(clock, corners, tables)
        except ValueError as error:
            print(f"Hand-off SDC: {mode}: {error}")
            return 1
        spread = ", ".join(f"{offset:+.3f} ps at {PROCESS.get(corner, corner)}" for corner, offset in zip(corners, offsets))
        print(f"Hand-off SDC: {mode} {clock} reference pin {pin}, {spread} from the mean, best of {count} flops")
        for corner in corners:
            working, time, early, late = tables[corner][clock]["working"]
            mean = tables[corner][clock]["mean"]
            _, _, chosen_early, chosen_late = tables[corner][clock]["registers"][pin]
            print(f"Hand-off SDC: {mode} {clock} at {corner}: mean {mean:.3f} ps, working reference {working} "
                  f"at {time - mean:+.3f} ps; against it the reference pin arrives {chosen_early - early:+.3f} ps "
                  f"early and {chosen_late - late:+.3f} ps late")
        notes.append(f"# {clock} budgets count from {pin}, {spread} from the mean clock arrival")
        if worst > arguments.tolerance:
            print(f"Hand-off SDC: {mode} {clock}: no register lies within {arguments.tolerance:g} ps of the mean at "
                  f"every corner. The nearest, {pin}, misses by {worst - arguments.tolerance:.3f} ps "
                  f"({worst:.3f} ps off), so one file can't stand for both corners")
            missed.append(clock)
        text = text.replace(f"<<{clock} reference pin>>", f"[get_pins {{{pin}}}]")

    # Write the file
    if missed:
        print(f"Hand-off SDC: {mode}: {arguments.out} not written")
        return 1
    text = text.replace(HEADER_MARK, "".join(f"{note}\n" for note in notes))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"Hand-off SDC: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
