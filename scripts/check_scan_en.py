#!/usr/bin/env python3
# scan_en timing in shift

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = "flow/scan_en_timing.tcl"
CORNERS = ["slow", "fast"]
PROCESS = {"slow": "SS", "fast": "FF"}
SLEW_BAR_PS = 320.0
WAIT_CYCLES = 16
SESSION_TIMEOUT_S = 1800
ENDS_HEADER = ["kind", "pin", "cell", "setup_slack", "latest_arrival", "latest_delay", "hold_slack",
               "earliest_arrival", "earliest_delay"]

# Side that each corner signs off for the scan-enable inputs and gate test enables
# The clk_scan gate enables are judged on both sides at both corners.
SIGNED_SIDE = {"slow": "setup", "fast": "hold"}


class Unreadable(Exception):
    pass


def run_session(pnr, layout, corner, sdc_dir, out, threads, weak_driver):
    log_path = os.path.join(out, f"scan_en_{corner}.log")
    for path in glob.glob(os.path.join(out, f"scan_en_{corner}_*")):
        os.remove(path)
    environment = dict(os.environ, LAYOUT_BUILD=layout, LAYOUT_CORNER=corner, LAYOUT_THREADS=str(threads),
                       SCAN_EN_DIR=out, SCAN_EN_WEAK_DRIVER="1" if weak_driver else "0")
    if sdc_dir:
        environment["LAYOUT_SDC_DIR"] = sdc_dir
    started = time.time()
    try:
        result = subprocess.run(shlex.split(pnr) + [SCRIPT], env=environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"session did not finish: {error}"
        returncode = None
    with open(log_path, "w") as log:
        log.write(output)
    return {"returncode": returncode, "output": output, "log": log_path, "seconds": time.time() - started}


def number(text, where):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def read_summary(path):
    summary = {"leaves": {}, "block": {}, "pin_arrival": {}, "synchronizer": {}}
    with open(path) as handle:
        for number_, line in enumerate(handle.read().splitlines(), start=1):
            fields = line.split("\t")
            where = f"{path}:{number_}"
            key = fields[0]
            if key in ("corner", "sdc") and len(fields) == 2:
                summary[key] = fields[1]
            elif key == "tree" and len(fields) == 4:
                summary["tree"] = [int(field) for field in fields[1:]]
            elif key == "first_driver" and len(fields) == 4:
                summary["first_driver"] = (fields[1], fields[2], int(fields[3]))
            elif key == "weakened" and len(fields) == 4:
                summary["weakened"] = tuple(fields[1:])
            elif key == "leaves" and len(fields) == 3:
                summary["leaves"][fields[1]] = int(fields[2])
            elif key == "block" and len(fields) == 3:
                summary["block"][fields[1]] = fields[2]
            elif key == "pin_arrival" and len(fields) == 4:
                summary["pin_arrival"][(fields[1], fields[2])] = number(fields[3], where)
            elif key == "synchronizer" and len(fields) == 4:
                summary["synchronizer"][fields[1]] = (number(fields[2], where), number(fields[3], where))
            elif key == "worst_arrival" and len(fields) == 6:
                summary["worst_arrival"] = (fields[1], fields[2]) + tuple(number(field, where) for field in fields[3:])
            else:
                raise Unreadable(f"{where}: unparsed line '{line}'")
    for key in ("corner", "sdc", "tree", "first_driver"):
        if key not in summary:
            raise Unreadable(f"{path} has no {key} line")
    return summary


def read_ends(path):
    ends = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ENDS_HEADER:
        raise Unreadable(f"{path} has no header line")
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(ENDS_HEADER):
            raise Unreadable(f"{path}:{number_}: unparsed line '{line}'")
        row = dict(zip(ENDS_HEADER, fields))
        for key in ENDS_HEADER[3:]:
            row[key] = number(row[key], f"{path}:{number_}")
        ends.append(row)
    return ends


def read_slews(path):
    slews = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "limit", "slew"]:
        raise Unreadable(f"{path} has no header line")
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number_}: unparsed line '{line}'")
        slews.append((fields[0], number(fields[1], path), number(fields[2], path)))
    if not slews:
        raise Unreadable(f"{path} holds no pin")
    return slews


def read_corner(out, corner):
    stem = os.path.join(out, f"scan_en_{corner}")
    return {"summary": read_summary(f"{stem}_summary.tsv"), "ends": read_ends(f"{stem}_ends.tsv"),
            "slews": read_slews(f"{stem}_slew.tsv"), "report": f"{stem}_worst.rpt"}


def clock_periods(sdc_dir):
    periods = {}
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        with open(path) as handle:
            for match in re.finditer(r"^create_clock -name (\S+) -period ([0-9.]+)", handle.read(), re.M):
                periods[match.group(1)] = float(match.group(2))
    return periods


def slew_limits_in_sdc(sdc_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        with open(path) as handle:
            for number_, line in enumerate(handle, start=1):
                if re.match(r"\s*set_max_transition\b", line):
                    found.append(f"{os.path.basename(path)}:{number_}")
    return found


def short_path(report_path):
    """The start, every cell and the end of a full path report, as time, edge and pin."""
    with open(report_path) as handle:
        lines = handle.read().splitlines()
    short = []
    inside = False
    for line in lines:
        if "input external delay" in line:
            inside = True
            continue
        if inside and "data arrival time" in line:
            break
        if inside:
            match = re.match(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+) ([\^v]) (\S+) \((.+)\)\s*$", line)
            if not match:
                raise Unreadable(f"{report_path}: unparsed path line '{line.strip()}'")
            time_, edge, pin, cell = match.groups()
            short.append(f"{float(time_):9.1f} ps  {edge}  {pin} ({cell})")
    if len(short) < 2:
        raise Unreadable(f"{report_path} holds no path")
    return short


def worst(rows, key):
    timed = [row for row in rows if row[key] is not None]
    if not timed:
        return None, None
    row = min(timed, key=lambda row: row[key])
    return row[key], row["pin"]


def slack_text(value):
    return "untimed" if value is None else f"{value:+.1f} ps"


def judge_ends(corner, label, rows, sides, expected=None):
    """One verdict a group of endpoints: every one timed from scan_en and no slack below 0."""
    problems = []
    if not rows:
        problems.append("none found")
    if expected is not None and len(rows) != expected:
        problems.append(f"{len(rows)} found against {expected} in the block")
    figures = {}
    for side in sides:
        key = f"{side}_slack"
        untimed = [row["pin"] for row in rows if row[key] is None]
        least, at = worst(rows, key)
        figures[side] = least
        if untimed:
            problems.append(f"{len(untimed)} of {len(rows)} untimed for {side}, such as {untimed[0]}")
        if least is not None and least < 0:
            negative = sum(1 for row in rows if row[key] is not None and row[key] < 0)
            problems.append(f"negative {side} slack at {negative}, worst {least:.1f} ps at {at}")
    text = ", ".join(f"worst {side} {slack_text(figures[side])}" for side in sides)
    verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
    print(f"scan_en: {corner:<5} {label:<26} {len(rows):6d} pins, {text}  {verdict}")
    return not problems, figures


def main():
    parser = argparse.ArgumentParser(description="Times scan_en in shift mode on the final layout at the slow and "
                                                 "the fast corner, and judges its paths, slew and the controllers' "
                                                 "wait")
    parser.add_argument("--pnr", required=True, help="place-and-route shell command line")
    parser.add_argument("--layout", required=True, help="layout build folder")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--out", required=True, help="folder for logs, tables and the path report")
    parser.add_argument("--rst", help="write the figures as an RST table here")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--weak-driver", action="store_true",
                        help="size the scan_en tree cell with the most loads down to its weakest cell first")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    sdc_dir = os.path.abspath(arguments.sdc_dir)
    passed = failed = 0

    def verdict(ok):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1

    # Time both corners
    print(f"scan_en: timing {arguments.layout} with {sdc_dir}/shift.sdc, {arguments.jobs} sessions at a time with "
          f"{arguments.threads} threads each{', widest driver weakened' if arguments.weak_driver else ''}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = {corner: pool.submit(run_session, arguments.pnr, arguments.layout, corner, sdc_dir,
                                        os.path.abspath(arguments.out), arguments.threads, arguments.weak_driver)
                    for corner in CORNERS}
    data = {}
    for corner in CORNERS:
        run = sessions[corner].result()
        try:
            if run["returncode"] != 0:
                raise Unreadable(f"session ended with {run['returncode']}")
            data[corner] = read_corner(arguments.out, corner)
            if data[corner]["summary"]["corner"] != corner:
                raise Unreadable(f"the tables are of the {data[corner]['summary']['corner']} corner")
            print(f"scan_en: {corner:<5} timed in {run['seconds']:.0f} s, log {run['log']}")
            verdict(True)
        except (OSError, ValueError, Unreadable) as error:
            print(f"scan_en: {corner:<5} FAIL: no tables read: {error}, log {run['log']}")
            for line in [line for line in run["output"].splitlines() if line.strip()][-3:]:
                print(f"    {line[:300]}")
            verdict(False)
    periods = clock_periods(sdc_dir)
    sdc_limits = slew_limits_in_sdc(sdc_dir)
    table = {}

    for corner, corner_data in data.items():
        summary, ends = corner_data["summary"], corner_data["ends"]
        column = table.setdefault(corner, {})
        buffers, nets, leaf_pins = summary["tree"]
        driver, master, behind = summary["first_driver"]
        print(f"scan_en: {corner:<5} tree of {buffers} buffers and inverters on {nets} nets, {leaf_pins} leaf pins, "
              f"first driver {driver} ({master}) with {behind} pins behind it")
        if "weakened" in summary:
            name, before, after = summary["weakened"]
            print(f"scan_en: {corner:<5} widest driver {name} sized down from {before} to {after}")
        elif arguments.weak_driver:
            print(f"scan_en: {corner:<5} FAIL: the widest driver was not sized down")
            verdict(False)

        # Leaves the check cannot place
        stray = [row for row in ends if row["kind"] in ("other", "unlisted")]
        stray_leaves = summary["leaves"].get("other", 0)
        ok = not stray and not stray_leaves
        print(f"scan_en: {corner:<5} {'leaves and endpoints':<26} " + ", ".join(
            f"{count} {kind}" for kind, count in sorted(summary["leaves"].items())) +
            ("  pass" if ok else f"  FAIL: {stray_leaves + len(stray)} pins of no known kind, such as "
             f"{stray[0]['pin'] if stray else 'a leaf of kind other'}"))
        verdict(ok)

        # Scan-enable inputs and gate test enables
        scan_flops = summary["block"].get("scan_flops", "")
        if not scan_flops.isdigit():
            print(f"scan_en: {corner:<5} FAIL: no count of the scan flops in the block")
            verdict(False)
        scan_flops = int(scan_flops) if scan_flops.isdigit() else None
        side = SIGNED_SIDE[corner]
        rows = [row for row in ends if row["kind"] == "scan_enable"]
        ok, figures = judge_ends(corner, "scan-enable inputs", rows, [side], expected=scan_flops)
        verdict(ok)
        column["scan_enable"] = (len(rows), side, figures[side])
        rows = [row for row in ends if row["kind"] == "gate_test_enable"]
        ok, figures = judge_ends(corner, "clock gate test enables", rows, [side])
        verdict(ok)
        column["gate_test_enable"] = (len(rows), side, figures[side])
        gates_without = summary["block"].get("gates_without_scan_en", "").split()
        print(f"scan_en: {corner:<5} {'clock gates without scan_en':<26} {len(gates_without)} of "
              f"{summary['block'].get('clock_gates', '?')}: {', '.join(gates_without) or 'none'}")

        # Enables of the clk_scan gates
        for controller, clock in (("u_clock_in_controller", "clk_in"), ("u_clock_core_controller", "clk_core")):
            rows = [row for row in ends if row["kind"] == "scan_gate_enable" and row["pin"].startswith(controller + ".")]
            ok, figures = judge_ends(corner, f"clk_scan gate ENA, {clock}", rows,
                                     ["setup", "hold"], expected=1)
            verdict(ok)
            column[f"scan_gate_{controller}"] = figures

        # Latest arrival at a scan-enable input
        if "worst_arrival" not in summary:
            print(f"scan_en: {corner:<5} FAIL: no latest arrival at a scan-enable input")
            verdict(False)
        else:
            pin, edge, arrival, delay, slack = summary["worst_arrival"]
            column["worst_arrival"] = (arrival, delay, slack)
            try:
                lines = short_path(corner_data["report"])
                path_file = os.path.join(arguments.out, f"scan_en_worst_path_{corner}.txt")
                with open(path_file, "w") as handle:
                    handle.write(f"Latest scan_en arrival at a scan-enable input, {PROCESS[corner]}, "
                                 f"scan_en {'rising' if edge == 'rise' else 'falling'}\n")
                    handle.write(f"{arrival:.1f} ps from the clk_scan edge, {delay:.1f} ps from the pin, "
                                 f"setup slack {slack:+.1f} ps\n\n")
                    handle.write("\n".join(lines) + "\n")
                ok = slack is not None and slack >= 0
                print(f"scan_en: {corner:<5} {'latest scan-enable arrival':<26} {arrival:.1f} ps from the clk_scan "
                      f"edge, {delay:.1f} ps from the pin, setup slack {slack:+.1f} ps, {len(lines) - 2} cells, at "
                      f"{pin}, path in {path_file}  {'pass' if ok else 'FAIL: negative setup slack'}")
                verdict(ok)
            except (OSError, Unreadable) as error:
                print(f"scan_en: {corner:<5} FAIL: latest path report unread: {error}")
                verdict(False)

        # Slew on the tree
        slews = corner_data["slews"]
        limits = sorted({limit for _, limit, _ in slews if limit is not None})
        pin, limit, slew = max(slews, key=lambda row: row[2] if row[2] is not None else float("inf"))
        untimed = [row[0] for row in slews if row[1] is None or row[2] is None]
        bar = min([SLEW_BAR_PS] + limits)
        source = (f"set_max_transition in {', '.join(sdc_limits)}" if sdc_limits
                  else "the Liberty max_transition, no set_max_transition in the SDC")
        problems = []
        if untimed:
            problems.append(f"{len(untimed)} pins without slew or limit, such as {untimed[0]}")
        if slew is not None and slew > bar:
            over = sum(1 for row in slews if row[2] is not None and row[2] > bar)
            problems.append(f"{over} pins above {bar:.0f} ps")
        column["slew"] = (slew, pin, bar)
        print(f"scan_en: {corner:<5} {'tree slew':<26} {len(slews)} pins, worst {slew:.1f} ps at {pin}, limit "
              f"{'/'.join(f'{value:.0f}' for value in limits)} ps from {source}, bar {bar:.0f} ps  "
              f"{'pass' if not problems else 'FAIL: ' + '; '.join(problems)}")
        verdict(not problems)

        # Synchronizer bound and the controllers' wait
        # The latest scan-enable input is taken over the scan flops of the whole block for both
        # controllers, not over the flops of each controller's own domain, which can only lower the margin.
        latest = [row["latest_delay"] for row in ends if row["kind"] == "scan_enable" and row["latest_delay"] is not None]
        latest_delay = max(latest) if latest else None
        for controller, clock in (("u_clock_in_controller", "clk_in"), ("u_clock_core_controller", "clk_core")):
            label = f"{clock} controller wait"
            rows = [row for row in ends if row["kind"] == "synchronizer" and row["pin"].startswith(controller + ".")]
            early = [value for name, value in summary["synchronizer"].items() if name.startswith(controller + ".")]
            problems = []
            if len(rows) != 1 or len(early) != 1:
                problems.append(f"{len(rows)} synchronizer endpoints and {len(early)} early arrivals, not one")
            elif rows[0]["setup_slack"] is None:
                problems.append("the synchronizer is untimed")
            elif rows[0]["setup_slack"] < 0:
                problems.append(f"the synchronizer bound misses by {rows[0]['setup_slack']:.1f} ps")
            if clock not in periods:
                problems.append(f"no period of {clock} in {sdc_dir}")
            if latest_delay is None:
                problems.append("no scan-enable input is timed")
            margin = None
            if not problems and early[0][1] is None:
                problems.append("no early arrival at the synchronizer")
            if not problems:
                earliest_delay = early[0][1]
                margin = WAIT_CYCLES * periods[clock] + earliest_delay - latest_delay
                if margin < 0:
                    problems.append("negative margin")
                print(f"scan_en: {corner:<5} {label:<26} {WAIT_CYCLES} x {periods[clock]:.0f} ps + {earliest_delay:.1f} "
                      f"ps to the synchronizer - {latest_delay:.1f} ps to the latest scan-enable input of the block = "
                      f"{margin:.1f} ps, bound slack {rows[0]['setup_slack']:+.1f} ps  "
                      f"{'pass' if not problems else 'FAIL: ' + '; '.join(problems)}")
            else:
                print(f"scan_en: {corner:<5} {label:<26} FAIL: {'; '.join(problems)}")
            column[f"margin_{clock}"] = margin
            verdict(not problems)

    # Report
    if arguments.rst:
        write_rst(arguments.rst, table, arguments.layout)
        print(f"scan_en: wrote {arguments.rst}")
    print(f"{passed} passed, {failed} failed")
    if failed or not passed:
        print("scan_en: FAIL")
        return 1
    print("scan_en: PASS, scan_en is timed to every scan-enable input and clock gate enable in shift at both corners")
    return 0


def write_rst(path, table, layout):
    def cell(corner, key, render):
        value = table.get(corner, {}).get(key)
        return "not read" if value is None else render(value)

    def ends(value):
        count, side, slack = value
        return f"{count}, {side} {slack_text(slack)}"

    def gate(value):
        return f"setup {slack_text(value['setup'])}, hold {slack_text(value['hold'])}"

    rows = [
        ("Scan-enable inputs", "scan_enable", ends),
        ("Clock gate test enables", "gate_test_enable", ends),
        ("clk_scan gate enable, clk_in controller", "scan_gate_u_clock_in_controller", gate),
        ("clk_scan gate enable, clk_core controller", "scan_gate_u_clock_core_controller", gate),
        ("Latest scan-enable arrival from the clk_scan edge", "worst_arrival", lambda value: f"{value[0]:.1f} ps"),
        ("Latest scan-enable arrival from the pin", "worst_arrival", lambda value: f"{value[1]:.1f} ps"),
        ("Setup slack of the latest arrival", "worst_arrival", lambda value: f"{value[2]:+.1f} ps"),
        ("Worst tree slew (bar)", "slew", lambda value: f"{value[0]:.1f} ps ({value[2]:.0f} ps)"),
        ("clk_in controller wait margin", "margin_clk_in", lambda value: f"{value:.1f} ps"),
        ("clk_core controller wait margin", "margin_clk_core", lambda value: f"{value:.1f} ps"),
    ]
    with open(path, "w") as handle:
        handle.write(f".. Written by scripts/check_scan_en.py from its run on {layout}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - Figure\n" + "".join(f"     - {PROCESS[corner]}\n" for corner in CORNERS))
        for label, key, render in rows:
            handle.write(f"   * - {label}\n" + "".join(f"     - {cell(corner, key, render)}\n" for corner in CORNERS))


if __name__ == "__main__":
    sys.exit(main())
