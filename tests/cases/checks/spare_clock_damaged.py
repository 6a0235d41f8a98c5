#!/usr/bin/env python3
# Spare list on DEF copies with a spare flop's clock changed

import argparse
import os
import re
import subprocess
import sys

LIST_SCRIPT = "scripts/write_spare_list.py"


def report(message):
    print(f"spare_clock_damaged: {message}", flush=True)


def run_list(def_path, lef_dir, out_path):
    result = subprocess.run([sys.executable, LIST_SCRIPT, "--def", def_path, "--lef-dir", lef_dir, "--out", out_path],
                            capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    return result.returncode, lines


def read_clocks(path):
    clocks = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:1] != ["instance"] or "clock" not in header:
            raise ValueError(f"{path} has no header line")
        column = header.index("clock")
        for line in table:
            words = line.split()
            if words[column] != "-":
                clocks[words[0]] = words[column]
    return clocks


def write_copies(def_path, copies, moved, target):
    # Write the three damaged copies in one pass
    # The first loses the moved flop's clock connection, the second takes it onto the target flop's clock
    # net, and the third renames every spare so that none is left.
    pin = re.compile(r"\(\s*" + re.escape(moved) + r"\s+CLK\s*\)")
    target_pin = re.compile(r"\(\s*" + re.escape(target) + r"\s+CLK\s*\)")
    removed = 0
    added = 0
    in_nets = False
    handles = [open(path, "w") for path in copies]
    with open(def_path) as source:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            unlinked = moved_line = line
            if in_nets:
                unlinked, count = pin.subn("", line)
                removed += count
                moved_line, count = target_pin.subn(lambda found: f"{found.group(0)} ( {moved} CLK )", unlinked)
                added += count
            handles[0].write(unlinked)
            handles[1].write(moved_line)
            handles[2].write(line.replace("spare_c", "extra_c"))
    for handle in handles:
        handle.close()
    if removed != 1 or added != 1:
        raise ValueError(f"{moved}/CLK was taken off {removed} nets and {target}/CLK found on {added}")


def main():
    parser = argparse.ArgumentParser(description="Runs the spare list on copies of a DEF with a spare flop's clock "
                                                 "pin taken off its net, moved to the other domain, and with no "
                                                 "spare at all.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # List the spares of the layout as it is
    good_list = os.path.join(args.out, "spare_cells.txt")
    status, lines = run_list(args.def_path, args.lef_dir, good_list)
    if status != 0:
        print("\n".join(lines[-5:]))
        report("the spare list fails on the layout as it is, so the test shows nothing")
        return 1
    clocks = read_clocks(good_list)
    ingress = sorted(name for name, clock in clocks.items() if clock == "clk_in")
    core = sorted(name for name, clock in clocks.items() if clock == "clk_core")
    if not ingress or not core:
        report(f"the layout has {len(ingress)} clk_in and {len(core)} clk_core spare flops, and the test needs both")
        return 1
    moved, target = ingress[0], core[0]
    report(f"the layout passes with {len(ingress)} clk_in and {len(core)} clk_core spare flops")

    # Damage the copies
    copies = [os.path.join(args.out, name) for name in ("clock_unlinked.def", "clock_moved.def", "no_spares.def")]
    write_copies(args.def_path, copies, moved, target)
    report(f"wrote copies with {moved}/CLK off its net, on the clock net of {target}, and with no spare")

    # Take the clock pin off its net, which must fail on that flop
    status, lines = run_list(copies[0], args.lef_dir, os.path.join(args.out, "clock_unlinked.txt"))
    named = [line for line in lines if line.startswith(f"Spare list: {moved}: the clock reaches no clock port")]
    report(f"clock pin off its net: exit {status}, " + (named[0] if named else "the flop is not named"))
    if status == 0 or not named or os.path.exists(os.path.join(args.out, "clock_unlinked.txt")):
        failures.append("the list did not fail on the flop without a clock")

    # Move the clock pin into the other domain, which must change the flop's domain
    moved_list = os.path.join(args.out, "clock_moved.txt")
    status, lines = run_list(copies[1], args.lef_dir, moved_list)
    domain = read_clocks(moved_list).get(moved) if status == 0 else None
    report(f"clock pin on a clk_core clock net: exit {status}, {moved} listed on {domain}")
    if domain != "clk_core":
        failures.append("the moved flop was not listed on clk_core")

    # Rename every spare, which must fail
    status, lines = run_list(copies[2], args.lef_dir, os.path.join(args.out, "no_spares.txt"))
    empty = [line for line in lines if line.startswith("Spare list: FAIL: no spare cell")]
    report(f"no spare: exit {status}, " + (empty[0] if empty else "no such failure line"))
    if status == 0 or not empty:
        failures.append("the list did not fail on a layout without spares")

    if failures:
        for failure in failures:
            report(failure)
        report(f"the damaged copies stay in {args.out}")
        return 1
    for path in copies:
        os.remove(path)
    report("the spare list failed the flop without a clock and the layout without spares, and followed the "
           "moved clock pin, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
