#!/usr/bin/env python3
# Hand-off SDC against the working constraints

import argparse
import concurrent.futures
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = "flow/handoff_sdc_check.tcl"
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
TOLERANCE_PS = 1.0
SESSION_TIMEOUT_S = 1800

# Groups that the working constraints time in each mode
# A mode whose working constraints leave one of these without endpoints fails, so the
# comparison never passes on an empty table. In func and capture scan_en is held at 0, which
# also holds scan_out at 0, and the hold side of every bounded crossing is cut, so those have no
# row. In shift scan_en is timed as data on clk_scan, with its feed-through to scan_out apart.
BOTH = ("setup", "hold")
FAST_DOMAINS = {
    "clk_core registers": BOTH,
    "clk_in registers": BOTH,
    "clk_in to clk_core": ("setup",),
    "clock gating": BOTH,
    "pixel bus": BOTH,
    "code outputs": BOTH,
    "code_ready": BOTH,
    "test inputs": ("setup",),
    "resets": ("setup",),
}
REQUIRED = {
    "func": FAST_DOMAINS,
    "capture": FAST_DOMAINS,
    "shift": {
        "clk_scan registers": BOTH,
        "clk_core registers": BOTH,
        "clk_in registers": BOTH,
        "clock gating": BOTH,
        "pixel bus": BOTH,
        "code outputs": BOTH,
        "code_ready": BOTH,
        "test inputs": BOTH,
        "scan_en": BOTH,
        "scan_en to scan_out": BOTH,
        "scan_out": BOTH,
        "resets": ("setup",),
    },
}

# Commands of the SDC format, and the queries that may stand in brackets
SDC_COMMANDS = {
    "set_units", "current_design", "set_hierarchy_separator", "create_clock", "create_generated_clock",
    "group_path", "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}

READ_START = "Check: reading the handoff constraints"
READ_END = "Check: read the handoff constraints"
TOOL_MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]")


def ends_path(table):
    return os.path.splitext(table)[0] + "_ends.tsv.gz"


def run_session(pnr, layout, mode, corner, constraints, sdc, out, threads):
    stem = f"{mode}_{corner}_{constraints}"
    table = os.path.join(out, f"{stem}.tsv")
    log_path = os.path.join(out, f"{stem}.log")
    for path in (table, ends_path(table)):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, LAYOUT_BUILD=layout, LAYOUT_CORNER=corner, LAYOUT_THREADS=str(threads),
                       CHECK_MODE=mode, CHECK_CONSTRAINTS=constraints, CHECK_SDC=sdc or "", CHECK_TABLE=table)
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
    return {"returncode": returncode, "output": output, "table": table, "log": log_path,
            "seconds": time.time() - started}


def read_endpoints(path):
    ends = {}
    with gzip.open(path, "rt") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "check", "endpoint", "slack_ps"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        ends.setdefault((fields[0], fields[1]), {})[fields[2]] = float(fields[3])
    return ends


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "check", "endpoints", "worst_ps", "worst_endpoint"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        group, check, endpoints, worst, endpoint = fields
        if check not in BOTH:
            raise ValueError(f"{path}:{number}: unknown check '{check}'")
        rows[(group, check)] = (int(endpoints), float(worst), endpoint)
    return rows


def plain_problems(path):
    """What in an SDC file a plain reader can't take: other Tcl, variables, or other commands in brackets."""
    problems = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "BRACED", bare)
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: '{command}' is no SDC command")
        for query in re.findall(r"\[([^\s\]]*)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: '[{query}' is no SDC query")
        if "$" in bare or "::" in bare or ";" in bare:
            problems.append(f"line {number}: a variable, namespace or second command outside braces")
    return problems


def read_problems(output):
    """Tool messages and empty queries while the hand-off SDC is read, or why the read did not end."""
    lines = output.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(READ_START)]
    if not starts:
        return ["the session never began to read the hand-off SDC"]
    start = starts[0]
    ends = [index for index, line in enumerate(lines) if index > start and line.startswith(READ_END)]
    if not ends:
        problems = [line for line in lines[start + 1:] if TOOL_MESSAGE.search(line) or "Error" in line]
        return problems[:5] or ["the hand-off SDC was not read to its end"]
    return [line for line in lines[start + 1:ends[0]] if TOOL_MESSAGE.search(line) or "found nothing" in line]


def compare(mode, working, handoff, tolerance, rule):
    """One verdict a group and check, by the rule: equal, guarded or measure.

    equal: every endpoint within the tolerance of its working slack. guarded: no endpoint more than
    the tolerance above its working slack, and every endpoint met. measure: the excess of each
    endpoint is only reported. Every rule wants the same endpoints under both files.
    """
    required = {(group, check) for group, checks in REQUIRED[mode].items() for check in checks}
    results = []
    for key in sorted(set(working["groups"]) | set(handoff["groups"]) | required):
        group, check = key
        before, after = working["groups"].get(key), handoff["groups"].get(key)
        excess = None
        if before is None and key in required:
            verdict = "FAIL: no endpoints with the working constraints"
        elif before is None or after is None:
            verdict = "FAIL: endpoints with one SDC and none with the other"
        elif before[0] != after[0]:
            verdict = f"FAIL: {before[0]} endpoints against {after[0]}"
        else:
            ends_before, ends_after = working["ends"].get(key, {}), handoff["ends"].get(key, {})
            alone = set(ends_before) ^ set(ends_after)
            if len(ends_before) != before[0] or len(ends_after) != after[0]:
                verdict = "FAIL: the endpoint list does not match the group count"
            elif alone:
                verdict = f"FAIL: {len(alone)} endpoints timed with one SDC only, such as {min(alone)}"
            else:
                differences = {end: ends_after[end] - ends_before[end] for end in ends_before}
                most = max(differences, key=lambda end: (differences[end], end))
                least = min(differences, key=lambda end: (differences[end], end))
                excess = (differences[most], most, differences[least], least)
                if rule == "equal":
                    apart = {end: value for end, value in differences.items() if abs(value) > tolerance}
                    if abs(before[1] - after[1]) > tolerance:
                        verdict = f"FAIL: worst slack differs by {after[1] - before[1]:+.3f} ps"
                    elif apart:
                        largest = max(apart, key=lambda end: abs(apart[end]))
                        verdict = (f"FAIL: {len(apart)} endpoints differ by more than {tolerance:g} ps, "
                                   f"{apart[largest]:+.3f} ps at {largest}")
                    else:
                        verdict = "pass"
                elif rule == "guarded":
                    above = [end for end, value in differences.items() if value > tolerance]
                    missed = [end for end, value in ends_after.items() if value < 0]
                    if above:
                        verdict = (f"FAIL: {len(above)} endpoints read more than {tolerance:g} ps more slack, "
                                   f"{differences[most]:+.3f} ps at {most}")
                    elif missed:
                        worst = min(missed, key=lambda end: ends_after[end])
                        verdict = f"FAIL: {len(missed)} endpoints missed, {ends_after[worst]:+.3f} ps at {worst}"
                    else:
                        verdict = "pass"
                else:
                    verdict = "pass"
        results.append((group, check, before, after, verdict, excess))
    return results


def write_residuals(path, rows, measured):
    """The excess slack of each mode, corner, group and check: hand-off less working, ps."""
    with open(path, "w") as handle:
        for sdc in sorted(measured):
            with open(sdc, "rb") as source:
                handle.write(f"# measured {os.path.basename(sdc)} sha256 {hashlib.sha256(source.read()).hexdigest()}\n")
        handle.write("mode\tcorner\tgroup\tcheck\tendpoints\tmost_ps\tmost_endpoint\tleast_ps\tleast_endpoint\n")
        for mode, corner, group, check, before, excess in rows:
            most, most_end, least, least_end = excess
            handle.write(f"{mode}\t{corner}\t{group}\t{check}\t{before[0]}\t{most:.4f}\t{most_end}\t"
                         f"{least:.4f}\t{least_end}\n")


def describe(row):
    if row is None:
        return "none"
    return f"{row[0]:6d} ends {row[1]:+10.3f} ps"


GROUP_ORDER = ["clk_core registers", "clk_in registers", "clk_scan registers", "clk_in to clk_core", "clock gating",
               "pixel bus", "code outputs", "code_ready", "test inputs", "scan_en", "scan_en to scan_out", "scan_out",
               "resets"]
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def write_rst(path, lines, layout):
    """One row a group and check, one column a mode and corner, each cell the worst slack with both SDCs."""
    columns = []
    cells = {}
    for mode, corner, group, check, before, after, verdict in lines:
        if (mode, corner) not in columns:
            columns.append((mode, corner))
        text = " / ".join(f"{row[1]:+.1f}" if row else "none" for row in (before, after))
        cells[(group, check)] = cells.get((group, check), {})
        cells[(group, check)][(mode, corner)] = text if verdict == "pass" else f"{text} FAIL"
    order = {group: index for index, group in enumerate(GROUP_ORDER)}
    rows = sorted(cells, key=lambda key: (order.get(key[0], len(order)), key[0], BOTH.index(key[1])))
    with open(path, "w") as handle:
        handle.write(f".. Written by scripts/check_handoff_sdc.py from its run on {layout}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Group", "Check"] + [f"{mode} {PROCESS.get(corner, corner)}" for mode, corner in columns]
        handle.write("   * - " + "\n     - ".join(header) + "\n")
        for group, check in rows:
            row = [group, check] + [cells[(group, check)].get(column, "not timed") for column in columns]
            handle.write("   * - " + "\n     - ".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Times the final layout with the working constraints and with "
                                                 "the one hand-off SDC of each mode, at every corner, and compares "
                                                 "the endpoints and slacks of each path group")
    parser.add_argument("--pnr", required=True, help="place-and-route shell command line")
    parser.add_argument("--layout", required=True, help="layout build folder")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files, MODE.sdc")
    parser.add_argument("--per-corner", action="store_true", help="read MODE_CORNER.sdc at each corner instead")
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--out", required=True, help="folder for logs and tables")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest slack difference, ps")
    parser.add_argument("--rst", help="write the comparison as an RST table here")
    rule = parser.add_mutually_exclusive_group()
    rule.add_argument("--guarded", action="store_true",
                      help="hold each endpoint to at most the tolerance above its working slack, and met")
    rule.add_argument("--residuals", help="only measure, and write the excess slack of each group here")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    for mode in modes:
        if mode not in REQUIRED:
            parser.error(f"unknown mode {mode}")
    os.makedirs(arguments.out, exist_ok=True)
    threads = max(1, arguments.threads // arguments.jobs)
    if arguments.residuals and arguments.per_corner:
        parser.error("--residuals measures the one file of each mode, not the files of each corner")
    rule = "guarded" if arguments.guarded else "measure" if arguments.residuals else "equal"
    print(f"handoff_sdc: {arguments.layout} against {arguments.sdc_dir}, {arguments.jobs} sessions at a time "
          f"with {threads} threads each")

    # Time each mode and corner with both sets of constraints
    # Each set is read in a session of its own, so the second starts from a fresh timing state
    # with the same libraries and the same extraction. The one hand-off file of a mode is read at
    # every corner.
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in modes:
            for corner in corners:
                sdc = os.path.join(arguments.sdc_dir, f"{mode}_{corner}.sdc" if arguments.per_corner else f"{mode}.sdc")
                for constraints in ("working", "handoff"):
                    sessions[(mode, corner, constraints)] = pool.submit(
                        run_session, arguments.pnr, arguments.layout, mode, corner, constraints,
                        sdc if constraints == "handoff" else None, arguments.out, threads)

    # Compare
    passed = failed = 0
    table_lines = []
    residual_rows = []
    for mode in modes:
        for corner in corners:
            sdc = os.path.join(arguments.sdc_dir, f"{mode}_{corner}.sdc" if arguments.per_corner else f"{mode}.sdc")
            runs = {constraints: sessions[(mode, corner, constraints)].result() for constraints in ("working", "handoff")}
            seconds = max(run["seconds"] for run in runs.values())
            tables = {}
            for constraints, run in runs.items():
                try:
                    if run["returncode"] != 0:
                        raise ValueError(f"session ended with {run['returncode']}")
                    tables[constraints] = {"groups": read_table(run["table"]),
                                           "ends": read_endpoints(ends_path(run["table"]))}
                except (OSError, ValueError) as error:
                    tail = [line for line in run["output"].splitlines() if line.strip()][-3:]
                    print(f"handoff_sdc: {mode:<8} {corner:<5} {constraints} constraints did not time: {error}, "
                          f"log {run['log']}")
                    for line in tail:
                        print(f"    {line[:300]}")
            if not os.path.exists(sdc):
                print(f"handoff_sdc: {mode:<8} {corner:<5} FAIL: {sdc} is missing")
                failed += 1
                continue
            problems = plain_problems(sdc) + read_problems(runs["handoff"]["output"])
            for line in problems:
                print(f"handoff_sdc: {mode:<8} {corner:<5} reading {os.path.basename(sdc)}: {line.strip()[:300]}")
            if problems:
                print(f"handoff_sdc: {mode:<8} {corner:<5} reading the hand-off SDC: FAIL, "
                      f"{len(problems)} lines that are no plain SDC, warnings or empty queries")
                failed += 1
            else:
                print(f"handoff_sdc: {mode:<8} {corner:<5} reading the hand-off SDC: plain SDC, no warning, "
                      "no empty query, pass")
                passed += 1
            if len(tables) != 2:
                print(f"handoff_sdc: {mode:<8} {corner:<5} FAIL: no comparison")
                failed += 1
                continue
            for group, check, before, after, verdict, excess in compare(mode, tables["working"], tables["handoff"],
                                                                        arguments.tolerance, rule):
                spread = f"  excess {excess[2]:+.3f} to {excess[0]:+.3f} ps" if excess else ""
                print(f"handoff_sdc: {mode:<8} {corner:<5} {group:<20} {check:<5} working {describe(before)}  "
                      f"hand-off {describe(after)}{spread}  {verdict}")
                table_lines.append((mode, corner, group, check, before, after, verdict))
                if excess:
                    residual_rows.append((mode, corner, group, check, before, excess))
                if verdict == "pass":
                    passed += 1
                else:
                    failed += 1
            print(f"handoff_sdc: {mode:<8} {corner:<5} timed in {seconds:.0f} s")

    # Report
    if arguments.rst:
        write_rst(arguments.rst, table_lines, arguments.layout)
        print(f"handoff_sdc: wrote {arguments.rst}")
    if arguments.residuals:
        if failed or not passed:
            if os.path.exists(arguments.residuals):
                os.remove(arguments.residuals)
        else:
            measured = {os.path.join(arguments.sdc_dir, f"{mode}.sdc") for mode in modes}
            write_residuals(arguments.residuals, residual_rows, measured)
            print(f"handoff_sdc: wrote {arguments.residuals}")
    print(f"{passed} passed, {failed} failed")
    if failed or not passed:
        print("handoff_sdc: FAIL")
        return 1
    if rule == "measure":
        print("handoff_sdc: PASS, the excess slack of every group is measured on the same endpoints")
    elif rule == "guarded":
        print(f"handoff_sdc: PASS, no endpoint reads more than {arguments.tolerance:g} ps more slack than with the "
              "working constraints, and every endpoint is met")
    else:
        print("handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
